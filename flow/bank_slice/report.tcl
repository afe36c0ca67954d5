# Slice placement figures

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by threshold voltage and kind
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    regexp {^(.*)_ASAP7_75t_(\w+)$} $name -> function flavour
    switch -regexp $function {
        {^SDFH} {set kind "scan flop"}
        {^ICG} {set kind "clock gate"}
        {^(BUF|HB)} {set kind "buffer"}
        {^INV} {set kind "inverter"}
        {^TAPCELL} {set kind "tap"}
        {^TIE} {set kind "tie"}
        default {set kind "logic"}
    }
    dict incr counts $kind
    dict incr flavours $flavour
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
puts "report: cells by kind"
dict for {kind count} $counts {
    puts [format "report:   %-10s %6d" $kind $count]
}
puts [format "report: cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Measure utilization over the rows
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "report: cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Report setup at the slow corner and hold at the fast one
puts [format "report: setup WNS %.1f ps, TNS %.1f ps (slow)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "report: hold WNS %.1f ps, TNS %.1f ps (fast)" \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]

# List the worst paths with their logic depth
# A path lists its pins from the end back to the start; each gate between
# the two registers counts as one level.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set seen [dict create]
foreach end $ends {
    set points [[$end path] pins]
    if {[get_full_name [lindex $points end]] eq "clk"} {
        set points [lrange $points 0 end-1]
    }
    set start [get_full_name [lindex $points end]]
    set finish [get_full_name [lindex $points 0]]
    set gates [dict create]
    set first [[lindex $points end] instance]
    foreach point [lrange $points 1 end-1] {
        set inst [$point instance]
        if {$inst ne "NULL" && $inst ne $first} {
            dict set gates [get_full_name $inst] 1
        }
    }
    regsub -all {\[\d+\]} $start {[*]} start_bus
    regsub -all {\[\d+\]} $finish {[*]} finish_bus
    if {[dict exists $seen $start_bus,$finish_bus]} {
        continue
    }
    dict set seen $start_bus,$finish_bus 1
    puts [format "report: path %7.1f ps, %2d levels, %s -> %s" [sta::time_sta_ui [$end slack]] \
        [dict size $gates] $start $finish]
    if {[dict size $seen] >= 20} {
        break
    }
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
