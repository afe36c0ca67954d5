# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the flops on ungated leaf nets
set leaf_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    if {![string match *_regs [$net getName]]} {
        continue
    }
    lappend leaf_flops $inst
}
puts "cts: [llength $leaf_flops] flops on the register tree"
if {[llength $leaf_flops] == 0} {
    error "cts: no register tree to hang the macros on"
}

# Hang each macro on the leaf net of its nearest ungated flop
foreach entry $::slice_macro_clocks {
    lassign $entry macro old_net
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach flop $leaf_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set net [[$best findITerm CLK] getNet]
    $pin connect $net
    puts [format "cts: %s clk on %s, %.1f um from %s" [$macro getName] [$net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
