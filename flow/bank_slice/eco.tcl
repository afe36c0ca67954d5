# Bank slice routed ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Read the libraries at three corners
# Sign-off judges clock slew at the typical corner, so it is loaded beside
# the slow and fast corners that the flow repairs.
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner typical $lib
}

# Read the routed base variant with its parasitics
set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $base_dir/6_final.odb
source $::env(SET_RC_TCL)
foreach corner {slow fast typical} {
    read_spef -corner $corner $base_dir/6_final.spef
}

# Read the constraints with the tree built
# The port budgets keep the reference register that they find here. The
# edit below moves the mean clock arrival by less than half a picosecond, and
# OpenSTA can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold register clock pins to 60 ps of slew at the typical corner
set clock_slew_limit 60.0

# Return the register clock pins over the clock slew limit at the typical corner
proc slow_clock_pins {} {
    set scene [sta::find_scene typical]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise $scene max 0 3]
        if {$slew > $::clock_slew_limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the pins over their Liberty slew limit at any corner
proc slew_violators {} {
    set report [file join $::env(OBJECTS_DIR) eco_slew.rpt]
    report_check_types -max_slew -violators -no_line_splits > $report
    set stream [open $report]
    set names {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    close $stream
    if {![llength $names]} {
        return {}
    }
    return [get_pins [lsort -unique $names]]
}

# Print the figures that the ECO must keep or mend
proc report_figures {stage} {
    set problems {}
    foreach corner {slow fast typical} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "eco: %s %-7s setup %+.2f ps, hold %+.2f ps" $stage $corner $setup $hold]
        if {$setup < 0 || $hold < 0} {
            lappend problems "negative slack at $corner"
        }
    }
    set slew_pins [slew_violators]
    set clock_pins [slow_clock_pins]
    puts "eco: $stage [llength $slew_pins] pins over their slew limit,\
        [llength $clock_pins] register clock pins over $::clock_slew_limit ps at typical"
    if {[llength $slew_pins]} {
        lappend problems "[llength $slew_pins] slew violations"
    }
    if {[llength $clock_pins]} {
        lappend problems "[llength $clock_pins] slow clock pins"
    }
    return $problems
}

# Print a net's driver, loads, spread and routed length
proc describe_net {net} {
    set driver [[$net getFirstOutput] getInst]
    set box [$net getTermBBox]
    puts [format "eco:   %s driven by %s (%s), %d loads over %.1f x %.1f um" \
        [$net getName] [$driver getName] [[$driver getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] \
        [expr {[$box dx] / double($::dbu)}] [expr {[$box dy] / double($::dbu)}]]
    report_wire_length -net [$net getName] -detailed_route
}

# Return the mean location of some pins' instances
proc centre_of {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# Group pins by the odb net that they sit on
proc pins_by_net {pins} {
    set groups [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $pin
    }
    return $groups
}

# Name the buffer that insert_buffer put in front of some pins
# insert_buffer appends a counter to the names that it is given, so the
# buffer and its net are renamed to plain numbered names.
proc new_buffer {pins buffer_name net_name} {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [[$net getFirstOutput] getInst]
    $buffer rename $buffer_name
    $net rename $net_name
    return $buffer
}

# Time the base
puts "eco: base $base_dir/6_final.odb"
set base_problems [report_figures base]
puts "eco: base misses: [join $base_problems {, }]"

set clock_groups [pins_by_net [slow_clock_pins]]
set slew_groups [pins_by_net [slew_violators]]
if {![dict size $clock_groups] && ![dict size $slew_groups]} {
    error "eco: the base has no clock slew or slew violation to mend"
}

# Speed up the thinnest setup paths
# The reroute around the edit moves clock arrivals by up to a picosecond, and
# the base meets a slice output (ret_out_reg_rdata) with less than that. The
# gates of setup paths under the margin at the slow corner take their SLVT
# twins, which have the same footprint and pins, so that no wire moves.
set setup_margin 3.0
set swapped {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [lsearch -exact $swapped $inst] >= 0} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} {
            continue
        }
        replace_cell [$pin instance] [lindex [get_lib_cells */${stem}SL] 0]
        lappend swapped $inst
        puts "eco: [$inst getName] [$master getName] -> ${stem}SL on the path to [get_full_name [[$path_end path] pin]]"
    }
}
puts [format "eco: base after %d swaps, setup %+.2f ps (slow)" [llength $swapped] [sta::worst_slack -max -corner slow]]

# Take the fillers out and start tracking changed nets
remove_fillers
global_route -start_incremental

set touched_nets {}
set described_nets {}
set new_insts {}

# Give slow register clock pins a leaf buffer of their own
# Each macro clock pin that the tree hangs on a register leaf adds 25 fF to
# it. The flops of such a leaf are moved to a new buffer of the tree's own
# type, fed from the same net as the leaf buffer and placed among them, so
# that they keep the leaf's depth and lose its load.
set count 0
dict for {name pins} $clock_groups {
    set leaf_net [$block findNet $name]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set feed_net [[$leaf_buffer findITerm A] getNet]
    describe_net $leaf_net
    foreach pin $pins {
        puts [format "eco:   %s clock slew %s ps" [get_full_name $pin] \
            [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise [sta::find_scene typical] max 0 1]]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [centre_of $pins] \
        -buffer_name clkbuf_eco_ -net_name clknet_eco_
    set buffer [new_buffer $pins clkbuf_eco_$count clknet_eco_$count]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed_net
    set new_net [[$buffer findITerm Y] getNet]
    $new_net setSigType CLOCK
    puts "eco: [llength $pins] flops from $name onto [$buffer getName], fed from [$feed_net getName]"
    lappend touched_nets $leaf_net $feed_net $new_net
    lappend described_nets $leaf_net $new_net
    lappend new_insts $buffer
    incr count
}

# Split nets whose far loads see too slow a slew
# The far pins of a long resistive net see several times the driver's slew.
# A buffer placed among the pins over the limit takes them over, so that the
# old net carries one input pin to that spot instead of their load.
set count 0
dict for {name pins} $slew_groups {
    set net [$block findNet $name]
    describe_net $net
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins -location [centre_of $pins] \
        -buffer_name slewbuf_eco_ -net_name slewnet_eco_
    set buffer [new_buffer $pins slewbuf_eco_$count slewnet_eco_$count]
    set new_net [[$buffer findITerm Y] getNet]
    puts "eco: [llength $pins] loads from $name onto [$buffer getName]"
    lappend touched_nets $net $new_net
    lappend described_nets $net $new_net
    lappend new_insts $buffer
    incr count
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: %s placed at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the changed nets again
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: rerouting [$net getName]"
}
global_route -end_incremental

# Lift the clock root rules from the nets that keep their wires
# CTS gives each clock root a soft rule of double spacing (CTS_NDR_*), and
# the router holds reloaded wires to it. The clock gate and root buffer pins
# and their first vias sit 18 to 27 nm from the rails, which meets the 18 nm
# LEF spacing, yet the base read 935 such markers before a rip-up pass.
set lifted_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]] && [lsearch -exact $touched_nets $net] < 0} {
        lappend lifted_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "eco: [expr {[llength $lifted_rules] / 2}] nets keep their wires without their clock root rule"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
foreach {net rule} $lifted_rules {
    $net setNonDefaultRule $rule
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database ahead of extraction
# extract_parasitics drops the router's patches from the wires, so the
# database is written first and moved into the results once the checks pass.
set routed_db [file join $::env(OBJECTS_DIR) 6_0_eco.odb]
write_db $routed_db

# Time the result on its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) 6_0_eco.spef]
write_spef $spef
foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
}
foreach net $described_nets {
    describe_net $net
}
set problems [report_figures eco]
if {[llength $problems]} {
    error "eco: the edit leaves [join $problems {, }]"
}

# Write the new variant
file rename -force $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
