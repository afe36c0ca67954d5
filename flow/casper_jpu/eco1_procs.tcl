# Casper-JPU top ECO 1 procedures

# Return the worst hold and setup of every endpoint over the tables, and the mode and corner of its hold
# Each table holds one mode at one corner, of the top or of both levels flat,
# as eco_modes.tcl and flat_timing.tcl write them.
proc eco1_read_tables {tables} {
    set hold [dict create]
    set setup [dict create]
    set pairs [dict create]
    foreach table $tables {
        set stream [open $table]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] check mode corner endpoint slack
            if {![string is double -strict $slack]} {
                error "eco1: $table has an unparsed line: $line"
            }
            switch $check {
                hold {
                    if {![dict exists $hold $endpoint] || $slack < [lindex [dict get $hold $endpoint] 0]} {
                        dict set hold $endpoint [list $slack $mode $corner]
                    }
                }
                setup {
                    if {![dict exists $setup $endpoint] || $slack < [dict get $setup $endpoint]} {
                        dict set setup $endpoint $slack
                    }
                }
                worst_hold {
                    dict set pairs "$mode $corner" 1
                }
                worst_setup {}
                default {
                    error "eco1: $table has an unknown check $check"
                }
            }
        }
        close $stream
    }
    if {[dict size $pairs] != 8} {
        error "eco1: the tables give [dict size $pairs] mode and corner pairs, not 8"
    }
    return [list $hold $setup]
}

# Return a pin's hold slack at a corner and its setup slack at the slow corner in ps
proc eco1_pin_slacks {pin corner} {
    set slacks {}
    foreach min_max {min max} at [list $corner slow] {
        set path_end [lindex [find_timing_paths -path_delay $min_max -corner $at -to $pin -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "eco1: [get_full_name $pin] is not timed in this mode"
        }
        lappend slacks [expr {[$path_end slack] * 1e12}]
    }
    return $slacks
}

# Delay every endpoint under the floor by buffers at its pin, up to the target
# The tables give the worst slack over every mode at both corners, top and
# flat. The buffers' delay is measured in this session's mode at the
# endpoint's worst corner and carried over to that worst slack, since a
# buffer's delay does not depend on the mode. Two picoseconds are added to
# the target for the route's own moves, and a buffer that would take the
# worst setup under the margin is left out.
proc eco1_hold_buffers {tables floor target setup_margin master limit} {
    lassign [eco1_read_tables $tables] hold setup
    set candidates {}
    dict for {endpoint entry} $hold {
        if {[lindex $entry 0] < $floor} {
            lappend candidates [list $endpoint {*}$entry]
        }
    }
    set candidates [lsort -real -index 1 $candidates]
    puts [format "eco1: %d endpoints under %.1f ps of hold in some mode" [llength $candidates] $floor]
    set count 0
    foreach entry $candidates {
        lassign $entry endpoint recorded mode corner
        set room [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 300.0}]
        if {[string first / $endpoint] < 0} {
            puts "eco1:   port $endpoint is left for the final check"
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
        if {[llength $pin] != 1} {
            error "eco1: no single pin is named $endpoint"
        }
        lassign [eco1_pin_slacks $pin $corner] start_hold start_setup
        set added_hold 0.0
        set added_setup 0.0
        set buffers 0
        while {$recorded + $added_hold < $target + 2.0 && $buffers < $limit} {
            set step [expr {$buffers ? $added_setup / $buffers : 0.0}]
            if {$room - $added_setup - $step < $setup_margin} {
                break
            }
            insert_named_buffer $master $pin [pin_location $pin] eco1_holdbuf_$count
            incr count
            incr buffers
            lassign [eco1_pin_slacks $pin $corner] now_hold now_setup
            set added_hold [expr {$now_hold - $start_hold}]
            set added_setup [expr {$start_setup - $now_setup}]
        }
        puts [format "eco1:   %s %d buffers, hold %+.2f to %+.2f ps (%s at %s), setup %s less" \
            $endpoint $buffers $recorded [expr {$recorded + $added_hold}] $mode $corner [format "%.2f ps" $added_setup]]
    }
    return $count
}

# Route the given nets again, to zero markers
# As in the hold ECO, the clock root rules are lifted while the router runs,
# and a net whose pin the router found without an access point is routed
# again with the others.
proc eco1_route {reroute report} {
    foreach net $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    source $::env(PRE_DETAIL_ROUTE_TCL)
    set lifted_rules [lift_kept_rules $reroute]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter 8 -verbose 1} message]} {
            break
        }
        set net [access_point_net]
        if {$attempt >= 3 || $net eq "NULL" || [lsearch -exact $reroute $net] >= 0} {
            error "eco1: the detailed route stopped ($message)"
        }
        puts "eco1: route $attempt stopped on a pin of [$net getName], which is routed again with the others"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend reroute $net
        restore_rules $lifted_rules
        set lifted_rules [lift_kept_rules $reroute]
    }
    if {![design_is_routed]} {
        error "eco1: nets are left unrouted"
    }
    restore_rules $lifted_rules
    lassign [marker_nets $report] markers marker_net_names
    summarize_markers $report
    puts "eco1: $markers router markers after the reroute"
    if {$markers} {
        error "eco1: the reroute leaves $markers markers ([join $marker_net_names {, }])"
    }
}

# Fill the rows, join the supplies, write the database and its netlist, and extract
# extract_parasitics drops the router's patches from the wires, so the
# database is written first.
proc eco1_finish {stem} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.rpt
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_verilog $::env(RESULTS_DIR)/6_1_fill.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/${stem}.spef
}
