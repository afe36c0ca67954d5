# Casper-JPU top hold ECO across modes

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set ::start_time [clock seconds]
set odb $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(ECO_SPEF)
set hold_floor [expr {double($::env(TOP_ECO_HOLD_FLOOR))}]
set hold_target [expr {double($::env(TOP_ECO_HOLD_TARGET))}]
set setup_margin [expr {double($::env(TOP_ECO_SETUP_MARGIN))}]
set buffer_master BUFx2_ASAP7_75t_R
set buffer_limit 4

# Name this round's cells and reports
# The reroute of one round moves arrivals at endpoints that it did not
# touch by a picosecond or two, so an endpoint just above the floor can end
# under it. make top-eco then times every mode again and runs another round
# from those tables on the rerouted database.
set round $::env(ECO_HOLD_ROUND)
if {![string is integer -strict $round] || $round < 1} {
    error "eco: ECO_HOLD_ROUND is $round, not a round number"
}
set buffer_prefix [expr {$round == 1 ? "holdbuf_eco_" : "holdbuf_eco${round}_"}]
set round_stem [expr {$round == 1 ? "6_0_eco_hold" : "6_0_eco_hold_$round"}]

# Gather every mode's slack by endpoint
# Each table holds one mode at one corner, of the top with the slice views
# (eco_modes.tcl) or of both levels flat (flat_timing.tcl). An endpoint
# missing from a table has more than that table's limit to spare there.
set hold [dict create]
set hold_mode [dict create]
set hold_corner [dict create]
set setup [dict create]
set worst_hold [dict create]
foreach table $::env(ECO_TABLES) {
    set stream [open $table]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] check mode corner endpoint slack
        if {![string is double -strict $slack]} {
            error "eco: $table has an unparsed line: $line"
        }
        switch $check {
            worst_hold {
                dict set worst_hold "$mode $corner" $slack
            }
            hold {
                if {![dict exists $hold $endpoint] || $slack < [dict get $hold $endpoint]} {
                    dict set hold $endpoint $slack
                    dict set hold_mode $endpoint $mode
                    dict set hold_corner $endpoint $corner
                }
            }
            setup {
                if {![dict exists $setup $endpoint] || $slack < [dict get $setup $endpoint]} {
                    dict set setup $endpoint $slack
                }
            }
            worst_setup {}
            default {
                error "eco: $table has an unknown check $check"
            }
        }
    }
    close $stream
}
if {[dict size $worst_hold] != 8} {
    error "eco: the tables give [dict size $worst_hold] mode and corner pairs, not 8"
}

# Pick the endpoints under the hold floor in some mode
# Flat timing reads hold a few picoseconds worse than the top alone near a
# slice, so each of them is mended to TOP_ECO_HOLD_TARGET rather than to the
# floor. Endpoints above the floor are left as they are, because every new
# cell on the routed top costs a detailed route over the whole die.
set candidates {}
dict for {endpoint slack} $hold {
    if {$slack < $hold_floor} {
        lappend candidates [list $endpoint $slack]
    }
}
set candidates [lsort -real -index 1 $candidates]
puts [format "eco: round %d, %d endpoints under %.1f ps of hold in some mode" $round [llength $candidates] $hold_floor]
foreach entry $candidates {
    lassign $entry endpoint slack
    set room [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 300.0}]
    puts [format "eco:   %s hold %+.2f ps in %s at %s, setup %s" $endpoint $slack [dict get $hold_mode $endpoint] \
        [dict get $hold_corner $endpoint] \
        [expr {$room < 300.0 ? [format "%+.2f ps" $room] : "over 300 ps"}]]
}
if {![llength $candidates]} {
    file copy -force $spef $::env(OBJECTS_DIR)/6_0_eco_hold.spef
    progress "no endpoint needs a hold buffer, $odb stands"
    exit 0
}

# Read the libraries at three corners
define_corners slow fast typical
foreach lib [eco_liberty_files $::env(SLOW_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [eco_liberty_files $::env(FAST_LIB_FILES)] {
    read_liberty -corner fast $lib
}
foreach lib [eco_liberty_files [concat $::env(TC_NLDM_LIB_FILES) $::env(SLICE_VIEWS)/bank_slice_typ.lib]] {
    read_liberty -corner typical $lib
}

# Read the swapped database with its parasitics
read_db $odb
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(SET_RC_TCL)
foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
}
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# Read the mode of the worst endpoint
# Buffer delays do not depend on the mode, so the change that the buffers
# make in this mode is carried over to the slack of the others.
set mode [dict get $hold_mode [lindex $candidates 0 0]]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
progress "read $odb in $mode mode"

# Take the fillers out and start tracking changed nets
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set ::new_insts {}
set ::touched_nets {}

# Return a pin of the timer by its full name
proc endpoint_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "eco: no single pin is named $name"
    }
    return $pin
}

# Return a pin's hold slack at a corner and setup slack at the slow corner in ps
# A path end lives only until the next search, so each slack is read at once.
proc pin_slacks {pin hold_corner} {
    set slacks {}
    foreach min_max {min max} corner [list $hold_corner slow] {
        set path_end [lindex [find_timing_paths -path_delay $min_max -corner $corner -to $pin -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "eco: [get_full_name $pin] is not timed in this mode"
        }
        lappend slacks [expr {[$path_end slack] * 1e12}]
    }
    return $slacks
}

# Delay each endpoint by buffers at its pin until every mode clears the target
# The router moves arrivals by a picosecond or two, so each endpoint is
# mended two picoseconds past the target. A buffer whose delay would take
# the endpoint's worst setup under the margin is not added.
set count 0
foreach entry $candidates {
    lassign $entry endpoint recorded_hold
    set recorded_setup [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 300.0}]
    if {[string first / $endpoint] < 0} {
        puts "eco:   port $endpoint is left for the final check"
        continue
    }
    set pin [endpoint_pin $endpoint]
    set corner [dict get $hold_corner $endpoint]
    lassign [pin_slacks $pin $corner] start_hold start_setup
    set added_hold 0.0
    set added_setup 0.0
    set buffers 0
    while {$recorded_hold + $added_hold < $hold_target + 2.0 && $buffers < $buffer_limit} {
        set step [expr {$buffers ? $added_setup / $buffers : 0.0}]
        if {$recorded_setup - $added_setup - $step < $setup_margin} {
            puts [format "eco:   %s setup %+.2f ps leaves no room for another buffer" \
                $endpoint [expr {$recorded_setup - $added_setup}]]
            break
        }
        set buffer [insert_named_buffer $buffer_master $pin [pin_location $pin] ${buffer_prefix}$count]
        incr count
        incr buffers
        lassign [pin_slacks $pin $corner] now_hold now_setup
        set added_hold [expr {$now_hold - $start_hold}]
        set added_setup [expr {$start_setup - $now_setup}]
    }
    if {$recorded_setup < 300.0} {
        set setup_change [format "setup %+.2f to %+.2f ps" $recorded_setup [expr {$recorded_setup - $added_setup}]]
    } else {
        set setup_change [format "setup over 300 ps, %.2f ps less" $added_setup]
    }
    puts [format "eco:   %s %d buffers, hold %+.2f to %+.2f ps, %s (worst of every mode)" \
        $endpoint $buffers $recorded_hold [expr {$recorded_hold + $added_hold}] $setup_change]
}
puts "eco: $count hold buffers"
if {!$count} {
    file copy -force $spef $::env(OBJECTS_DIR)/6_0_eco_hold.spef
    progress "no endpoint had room for a hold buffer, $odb stands"
    exit 0
}
progress "edited the netlist"

# Legalize the new buffers alone, a site clear of their neighbours
# A buffer that abuts a register can leave a pin of that register without an
# access point, and the router stops with DRT-1231 when a later pass rips up
# that pin's net to clear a marker (530 buffers beside the return merge's and
# the reorder buffer's registers, in the third pass).
set_placement_padding -instances [lmap inst $::new_insts {$inst getName}] -left 1 -right 1
set locked {}
foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $::new_insts {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose
foreach inst $::new_insts {
    puts [format "eco: %s (%s) placed at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] {*}[location_of $inst]]
}
progress "legalized [llength $::new_insts] new cells"

# Route the changed nets again
# The detailed router passes over the whole die even for a few nets, and the
# ECO stops on any marker that names a changed net or a new cell. The clock
# root rules are lifted for the route, because reloaded root wires read as
# markers against them (eco_procs.tcl). With them lifted the markers fall
# pass by pass (187 and 26 after the first two on the mirrored trunk's 172
# buffers), so the router runs until it ends at zero or at the ninth pass.
set touched [lsort -unique $::touched_nets]
set scan_nets [nearby_scan_nets $::new_insts 2.0]
set reroute [lsort -unique [concat $touched $scan_nets]]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [llength $touched] changed nets: [join [lmap net $touched {$net getName}] {, }]"
puts "eco: rerouting [llength $scan_nets] scan nets of the registers within 2 um of a new cell as well"
global_route -end_incremental
source $::env(PRE_DETAIL_ROUTE_TCL)
set lifted_rules [lift_kept_rules $reroute]
set eco_drc $::env(REPORTS_DIR)/${round_stem}_drc.rpt

# Route, and route again with a net whose pin the router found without an access point
# That net's wire is destroyed too, so that the next route computes its
# pins' access from the start.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $eco_drc -droute_end_iter 8 -verbose 1} message]} {
        break
    }
    set net [access_point_net]
    if {$attempt >= 3 || $net eq "NULL" || [lsearch -exact $reroute $net] >= 0} {
        error "eco: the detailed route stopped ($message)"
    }
    puts "eco: route $attempt stopped on a pin of [$net getName], which is routed again with the others"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend reroute $net
    restore_rules $lifted_rules
    set lifted_rules [lift_kept_rules $reroute]
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
restore_rules $lifted_rules
lassign [marker_nets $eco_drc] markers marker_net_names
summarize_markers $eco_drc
set changed_names [lmap net $reroute {$net getName}]
set hits [lmap name $marker_net_names {expr {$name in $changed_names ? $name : [continue]}}]
set stream [open $eco_drc]
set report [read $stream]
close $stream
foreach inst $::new_insts {
    if {[string first "inst:[$inst getName] " "$report "] >= 0 || [string first "inst:[$inst getName]\n" $report] >= 0} {
        lappend hits [$inst getName]
    }
}
puts "eco: $markers router markers after the reroute, [llength $hits] of them on changed nets or new cells"
if {[llength $hits]} {
    error "eco: the reroute leaves markers on [join [lsort -unique $hits] {, }]"
}
write_db [file join $::env(OBJECTS_DIR) ${round_stem}_routed.odb]
progress "routed"

# Fill the rows and join the supplies
# The swaps put SLVT cells in the rows, and the placer wants a filler of
# every implant, so the whole filler list is given.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/${round_stem}_antennas.rpt

# Write the database ahead of extraction
# extract_parasitics drops the router's patches from the wires, so the
# database is written first and moved into the results at the end.
set routed_db [file join $::env(OBJECTS_DIR) 6_0_eco_hold.odb]
write_db $routed_db
progress "filled and wrote $routed_db"

# Extract the result for the timing of every mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco_hold.spef
write_verilog $::env(RESULTS_DIR)/6_1_fill.v
file rename -force $routed_db $odb
progress "extracted and wrote $odb"
