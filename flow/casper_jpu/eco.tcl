# Casper-JPU top routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set ::start_time [clock seconds]

# Check the base
set base $::env(TOP_ECO_BASE)
set base_dir [file join [file dirname $::env(RESULTS_DIR)] $base]
set base_drc [file join [file dirname $::env(REPORTS_DIR)] $base 5_route_drc.rpt]
foreach file [list $base_dir/6_final.odb $base_dir/6_final.spef $base_dir/6_1_fill.sdc $base_drc] {
    if {![file exists $file]} {
        error "eco: $file is missing, so the base $base is not routed (make top-final TOP_VARIANT=$base)"
    }
}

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
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(SLICE_VIEWS)/bank_slice_typ.lib] {
    read_liberty -corner typical $lib
}

# Read the routed base with its parasitics
# The base was built without SLVT, so that library's LEF is read here.
read_db $base_dir/6_final.odb
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(SET_RC_TCL)
foreach corner {slow fast typical} {
    read_spef -corner $corner $base_dir/6_final.spef
}
progress "read $base_dir/6_final.odb and its parasitics"

# Read the functional mode as sign-off does
# The port budgets keep the reference registers that they find here. The
# edits below leave the top's register trees alone, so their mean arrival
# does not move.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# Hold the fast corner this far above zero, as the flow does at sign-off
set ::hold_floor 3.0

# Return a clock pin's late arrivals at every corner in ps, earliest first
# With three corners loaded, a pin's arrival property is the worst of them,
# so the arrivals are read path by path. The slow corner is always the last
# and the fast corner the first.
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    set values {}
    while {[$iterator has_next]} {
        lappend values [expr {[[$iterator next] arrival] * 1e12}]
    }
    $iterator finish
    return [lsort -real $values]
}

# Return the slice clock pins' arrivals at the slow and fast corners
proc slice_arrivals {} {
    sta::worst_slack -max
    set result {}
    foreach pin [get_pins u_slice*/clk] {
        set values [arrivals $pin]
        dict set result [get_full_name $pin] [list [lindex $values end] [lindex $values 0]]
    }
    return $result
}

# Return the mean slow and fast arrival at the top's registers of a clock
proc mean_arrivals {clock} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match u_slice* [get_full_name $pin]]} {
            continue
        }
        set values [arrivals $pin]
        set slow [expr {$slow + [lindex $values end]}]
        set fast [expr {$fast + [lindex $values 0]}]
        incr count
    }
    return [list $count [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Print the clock arrivals and return the slice pins' spread at the slow corner
proc report_clocks {stage} {
    set slice [slice_arrivals]
    dict for {pin values} $slice {
        puts [format "eco: %s %-12s slow %6.1f ps, fast %6.1f ps" $stage $pin {*}$values]
    }
    foreach corner {slow fast} index {0 1} {
        set values [lmap pair [dict values $slice] {lindex $pair $index}]
        set spread($corner) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    puts [format "eco: %s slice pins spread %.1f ps slow, %.1f ps fast" $stage $spread(slow) $spread(fast)]
    foreach clock {clk ctl_clk} {
        lassign [mean_arrivals $clock] count slow fast
        puts [format "eco: %s %d %s registers, mean %.1f ps slow, %.1f ps fast" $stage $count $clock $slow $fast]
    }
    return $spread(slow)
}

# Return the pins over their slew or capacitance limit at any corner
proc electrical_violators {} {
    set report [file join $::env(OBJECTS_DIR) eco_electrical.rpt]
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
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

# Return the cells, the SLVT cells among them and their share
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Print the figures that the ECO must keep or mend, and return what fails
proc report_figures {stage} {
    set problems {}
    foreach corner {slow fast typical} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "eco: %s %-7s setup %+7.2f ps, hold %+6.2f ps" $stage $corner $setup $hold]
        if {$setup < 0} {
            lappend problems [format "setup %+.2f ps at %s" $setup $corner]
        }
        if {$hold < 0 || ($corner eq "fast" && $hold < $::hold_floor)} {
            lappend problems [format "hold %+.2f ps at %s" $hold $corner]
        }
    }
    set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                              -group_path_count 10000 -endpoint_path_count 1]]
    puts "eco: $stage $failing endpoints fail setup at slow"
    set pins [electrical_violators]
    puts "eco: $stage [llength $pins] pins over their slew or capacitance limit"
    foreach pin $pins {
        puts [format "eco:   %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    if {[llength $pins]} {
        lappend problems "[llength $pins] pins over their slew or capacitance limit"
    }
    lassign [slvt_share] cells slvt share
    puts [format "eco: %s %d cells, %d SLVT (%.2f%%)" $stage $cells $slvt $share]
    if {$share >= 25.0} {
        lappend problems [format "SLVT share %.1f%%" $share]
    }
    return $problems
}

# Return the faster twin of a gate, or nothing for a flop, a clock gate or the fastest Vt
proc faster_twin {inst} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return {}
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
        return {}
    }
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return {}
        }
    }
    set twin [get_lib_cells -quiet */${stem}[dict get {R L L SL} $flavor]]
    if {![llength $twin]} {
        return {}
    }
    return [lindex $twin 0]
}

# Swap the slowest gate with a faster twin on a slow path, and return 1 if one was swapped
# The twins have the same footprint and pins, so no wire moves. The slowest
# gate of the path goes first, so that paths that share a cone are mended by
# the same swaps.
proc swap_on_path {path_end slack} {
    set endpoint [get_full_name [$path_end pin]]
    foreach entry [gate_delays [$path_end path]] {
        lassign $entry inst delay
        set twin [faster_twin $inst]
        if {$twin eq ""} {
            continue
        }
        set old [[[sta::sta_to_db_inst $inst] getMaster] getName]
        replace_cell $inst $twin
        puts [format "eco:   %s %s -> %s (%.1f ps) on the path to %s, slack was %+.2f ps" \
            [get_full_name $inst] $old [$twin name] $delay $endpoint $slack]
        return 1
    }
    puts "eco:   no faster twin is left on the path to $endpoint"
    return 0
}

# Swap gates on the worst slow path to a faster Vt until it clears the margin
proc speed_up_setup {margin limit} {
    set count 0
    while {$count < $limit} {
        set slack [sta::worst_slack -max -corner slow]
        if {$slack >= $margin} {
            break
        }
        set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
        if {![swap_on_path $path_end $slack]} {
            break
        }
        incr count
    }
    return $count
}

# Return the top's own slow setup slack at an endpoint, a pin or a port, and its worst path
proc endpoint_setup {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "eco: no single pin or port is named $name"
    }
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "eco: $name has no setup path at the slow corner"
    }
    return [list [expr {[$path_end slack] * 1e12}] $path_end]
}

# Read the slow setup of the top's endpoints from the flat tables of the base
# Each table (flow/flat_timing.tcl) holds one flat mode at one corner, with
# every endpoint of the top within 300 ps of setup.
proc flat_setup {tables} {
    set slacks [dict create]
    foreach table $tables {
        set stream [open $table]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] check mode corner endpoint slack
            if {![string is double -strict $slack]} {
                error "eco: $table has an unparsed line: $line"
            }
            if {$check ne "setup" || $corner ne "slow"} {
                continue
            }
            if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                dict set slacks $endpoint $slack
            }
        }
        close $stream
    }
    return $slacks
}

# Return the slower twin of a cell, or nothing for a clock cell or the slowest Vt
proc slower_twin {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} {
        return {}
    }
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
        return {}
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavor]} {
        return {}
    }
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return {}
        }
    }
    set twin [get_lib_cells -quiet */${stem}[dict get {SL L L R} $flavor]]
    if {![llength $twin]} {
        return {}
    }
    return [lindex $twin 0]
}

# Swap cells on the worst fast hold path to a slower Vt until it clears the floor
# The launching flop counts too, since a direct scan path has no gate. A swap
# that takes the slow corner's setup under the margin is undone.
proc slow_down_hold {setup_margin limit} {
    set count 0
    while {$count < $limit} {
        set slack [sta::worst_slack -min -corner fast]
        if {$slack >= $::hold_floor} {
            break
        }
        set path_end [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
        set endpoint [get_full_name [$path_end pin]]
        set swapped 0
        set seen {}
        foreach pin [path_pins [$path_end path]] {
            set inst [$pin instance]
            if {$inst eq "" || [lsearch -exact $seen $inst] >= 0} {
                continue
            }
            lappend seen $inst
            set twin [slower_twin $inst]
            if {$twin eq ""} {
                continue
            }
            set old_master [[sta::sta_to_db_inst $inst] getMaster]
            replace_cell $inst $twin
            if {[sta::worst_slack -max -corner slow] < $setup_margin} {
                replace_cell $inst [lindex [get_lib_cells */[$old_master getName]] 0]
                continue
            }
            puts [format "eco:   %s %s -> %s on the hold path to %s, worst hold was %+.2f ps" \
                [get_full_name $inst] [$old_master getName] [$twin name] $endpoint $slack]
            set swapped 1
            incr count
            break
        }
        if {!$swapped} {
            puts "eco:   no slower twin is left on the hold path to $endpoint"
            break
        }
    }
    return $count
}

# Return the worst slack of some paths in ps
proc worst_path_slack {min_max corner args} {
    set path_end [lindex [find_timing_paths -path_delay $min_max -corner $corner {*}$args \
                              -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return 1e6
    }
    return [expr {[$path_end slack] * 1e12}]
}

# Return a buffer's own delay at the slow corner
proc buffer_delay {buffer} {
    sta::worst_slack -max
    set name [$buffer getName]
    return [expr {[lindex [arrivals [get_pins $name/Y]] end] - [lindex [arrivals [get_pins $name/A]] end]}]
}

# Time the base
puts "eco: base $base"
set base_problems [report_figures base]
set base_violators [lmap pin [electrical_violators] {get_full_name $pin}]
puts "eco: base misses: [join $base_problems {, }]"
set base_spread [report_clocks base]
puts "eco: worst setup path at slow"
describe_path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0] 4
puts "eco: worst hold path at fast"
describe_path [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0] 0
progress "timed the base"

# Trim the slice pins and ctl_clk by the Vt of their own delay buffers
# Extraction moves the clock arrivals by more than the tree step's estimates
# showed, and a new buffer on the routed trunk could not be routed (a reroute
# of six nets on the second route left 611 markers). A Vt twin of a tap
# driver or delay buffer has the same footprint and pins, so no wire moves.
# Each step takes the one swap that most reduces the worse of the slow and
# fast figures, until none does.
proc vt_twins {inst_name} {
    set master [[[$::block findInst $inst_name] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return {}
    }
    set twins {}
    foreach other {R L SL} {
        if {$other ne $flavor && [llength [get_lib_cells -quiet */${stem}${other}]]} {
            lappend twins ${stem}${other}
        }
    }
    return $twins
}

# Return the tap driver of a slice and the delay buffers ahead of it
proc slice_clock_cells {slice} {
    set cells [list clktap_$slice]
    set inst [$::block findInst clktap_$slice]
    while {1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clk(delay|grt)_} [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        lappend cells [$inst getName]
    }
    return $cells
}

# Return the delay buffers between the ctl_clk port and its tree
proc control_clock_cells {} {
    set cells {}
    set net [$::block findNet ctl_clk]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^clk(delay|grt)_} [$inst getName]]} {
            break
        }
        lappend cells [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    return $cells
}

# Return the crossing registers' clock pins of each clock
proc crossing_clock_pins {} {
    set pins {clk {} ctl_clk {}}
    foreach {from to} {clk ctl_clk ctl_clk clk} {
        set cells {}
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -group_path_count 5000 -endpoint_path_count 1] {
            if {![regexp {/(SI|SE)$} [get_full_name [$path_end pin]]]} {
                set clock_pin [get_pins -quiet [get_full_name [[$path_end pin] instance]]/CLK]
                if {[llength $clock_pin] == 1} {
                    dict set cells [get_full_name $clock_pin] $clock_pin
                }
            }
        }
        dict set pins $to [dict values $cells]
    }
    return $pins
}

# Return a clock pin's slow and fast arrivals, timing only the clock network
# Asking for the pin's arrival times the levels up to it alone, which is
# what the many trials below can afford.
proc clock_pin_arrivals {pin} {
    get_property $pin arrival_max_rise
    set values [arrivals $pin]
    return [list [lindex $values end] [lindex $values 0]]
}

# Return the slice pin spread and the ctl_clk offset at the slow and fast corners
proc clock_figures {} {
    set slice {}
    foreach pin [get_pins u_slice*/clk] {
        dict set slice [get_full_name $pin] [clock_pin_arrivals $pin]
    }
    set ::slice_clock_arrivals $slice
    set figures {}
    foreach corner {slow fast} index {0 1} {
        set values [lmap pair [dict values $slice] {lindex $pair $index}]
        dict set figures spread_$corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    foreach corner {slow fast} position {0 1} {
        set means {}
        foreach clock {clk ctl_clk} {
            set total 0.0
            foreach pin [dict get $::crossing $clock] {
                set total [expr {$total + [lindex [clock_pin_arrivals $pin] $position]}]
            }
            lappend means [expr {$total / [llength [dict get $::crossing $clock]]}]
        }
        dict set figures offset_$corner [expr {[lindex $means 1] - [lindex $means 0]}]
    }
    return $figures
}

# Score the figures of both corners, the worse first
# A third of the better corner is added, so that a swap that mends one corner
# counts while the other holds. The worse corner alone stalled with
# different slices late at each, and the sum alone left the fast corner at
# 22.4 ps with the slow one at 2.2 ps on the second route.
proc clock_score {figures kind} {
    if {$kind eq "spread"} {
        set values [list [dict get $figures spread_slow] [dict get $figures spread_fast]]
    } else {
        set values [list [expr {abs([dict get $figures offset_slow])}] [expr {abs([dict get $figures offset_fast])}]]
    }
    return [expr {[tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values] / 3.0}]
}

# Return the cells of the earliest and latest slices at either corner
proc extreme_slice_cells {} {
    set slices {}
    foreach index {0 1} {
        set order [lsort -real -index 1 [lmap {pin pair} $::slice_clock_arrivals {list $pin [lindex $pair $index]}]]
        foreach entry [list [lindex $order 0] [lindex $order end]] {
            dict set slices [lindex [split [lindex $entry 0] /] 0] 1
        }
    }
    set cells {}
    foreach slice [dict keys $slices] {
        lappend cells {*}[slice_clock_cells $slice]
    }
    return $cells
}

proc trim_clock {kind cells goal limit} {
    set count 0
    set score [clock_score [clock_figures] $kind]
    while {$count < $limit && $score > $goal} {
        set best {}
        set best_score [clock_score [clock_figures] $kind]
        if {$kind eq "spread"} {
            set cells [extreme_slice_cells]
        }
        foreach inst_name $cells {
            set inst [get_cells $inst_name]
            set old [[[$::block findInst $inst_name] getMaster] getName]
            foreach twin [vt_twins $inst_name] {
                replace_cell $inst [lindex [get_lib_cells */$twin] 0]
                set trial [clock_score [clock_figures] $kind]
                if {$trial < $best_score - 0.2} {
                    set best [list $inst_name $old $twin]
                    set best_score $trial
                }
                replace_cell $inst [lindex [get_lib_cells */$old] 0]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst_name old twin
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
        puts [format "eco:   %s %s -> %s, %s %.1f ps (score)" $inst_name $old $twin $kind $best_score]
        set score $best_score
        incr count
    }
    return $count
}

set ::crossing [crossing_clock_pins]
set figures [clock_figures]
puts [format "eco: base slice pins spread %.1f ps slow, %.1f ps fast; ctl_clk %+.1f ps slow, %+.1f ps fast at the crossing registers" \
    [dict get $figures spread_slow] [dict get $figures spread_fast] [dict get $figures offset_slow] [dict get $figures offset_fast]]

# Trim the early and the late slices, then ctl_clk
set trims [trim_clock spread {} 8.0 60]
set trims [expr {$trims + [trim_clock offset [control_clock_cells] 8.0 30]}]
set figures [clock_figures]
puts [format "eco: %d clock Vt swaps, slice pins spread %.1f ps slow, %.1f ps fast; ctl_clk %+.1f ps slow, %+.1f ps fast" \
    $trims [dict get $figures spread_slow] [dict get $figures spread_fast] [dict get $figures offset_slow] [dict get $figures offset_fast]]
progress "trimmed the clocks"

# Read the base's router markers
lassign [marker_nets $base_drc] base_markers marker_nets
puts "eco: $base_markers router markers in $base_drc, on [llength $marker_nets] signal nets"
summarize_markers $base_drc

# Speed up the thin setup paths at the slow corner
# Rerouting around the edits moves arrivals by a few picoseconds, so the
# worst path is swapped until it clears this margin (TOP_ECO_SETUP_MARGIN).
set setup_margin [expr {double($::env(TOP_ECO_SETUP_MARGIN))}]
set flat_margin [expr {double($::env(TOP_ECO_FLAT_SETUP_MARGIN))}]

# Keep the gap between the top's own slack and the flat slack of each endpoint
# that the flat netlist shows under its margin. Read flat, the port budgets
# take their reference at the register nearest the mean of every register,
# the slices' included, which the mirrored trunk clocks about 56 ps before
# the top's own at SS, so an output port has less time there than at the top
# alone (ld_tready: -14.4 ps flat, +33.2 ps at the top alone).
set flat_thin [dict create]
dict for {endpoint slack} [flat_setup $::env(ECO_FLAT_TABLES)] {
    if {$slack < $flat_margin} {
        set own [lindex [endpoint_setup $endpoint] 0]
        dict set flat_thin $endpoint [expr {$own - $slack}]
        puts [format "eco: %s setup %+.2f ps flat, %+.2f ps at the top alone" $endpoint $slack $own]
    }
}
puts "eco: [dict size $flat_thin] endpoints under $flat_margin ps of setup flat"

set swaps [speed_up_setup $setup_margin 200]
puts [format "eco: %d Vt swaps, setup %+.2f ps at slow" $swaps [sta::worst_slack -max -corner slow]]

# Speed up each endpoint that is thin flat until its flat estimate clears the margin
# The estimate is the top's own slack less the gap kept above.
set flat_swaps 0
dict for {endpoint gap} $flat_thin {
    while {$flat_swaps < 200} {
        lassign [endpoint_setup $endpoint] own path_end
        if {$own - $gap >= $flat_margin} {
            puts [format "eco: %s setup %+.2f ps flat by estimate" $endpoint [expr {$own - $gap}]]
            break
        }
        if {![swap_on_path $path_end [expr {$own - $gap}]]} {
            break
        }
        incr flat_swaps
    }
}
puts [format "eco: %d Vt swaps for flat setup" $flat_swaps]
progress "swapped gates on the thin setup paths"

# Mend the routed base by Vt swaps alone when no reroute is asked for
# Twins of the same footprint and pins need no new wire, so the base's
# routing and parasitics stand (TOP_ECO_REROUTE = 0). A reroute of six nets
# on the second route left 611 markers in its first two iterations, which
# took 40 minutes, so this branch is the one that make top-eco takes.
if {!$::env(TOP_ECO_REROUTE)} {
    set hold_swaps [slow_down_hold $setup_margin 50]
    puts [format "eco: %d hold swaps, hold %+.2f ps at fast, setup %+.2f ps at slow" \
        $hold_swaps [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
    # Leave hold misses to the hold stage
    # make top-eco buffers every endpoint under the floor in every mode at
    # both corners next, and its mode table fails on any miss that is left.
    # The mirrored trunk's base misses hold at SS (-12.25 ps) at return merge
    # registers fed by slice ports, which no Vt swap can mend.
    set problems {}
    foreach problem [report_figures swapped] {
        if {[string match "hold *" $problem]} {
            puts "eco: $problem is left for the hold stage"
        } else {
            lappend problems $problem
        }
    }
    if {[llength $problems]} {
        error "eco: the swaps leave [join $problems {, }]"
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_verilog $::env(RESULTS_DIR)/6_1_fill.v
    file copy -force $base_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb and its netlist with swaps only"
    exit 0
}

# Take the fillers out and start tracking changed nets
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set ::new_insts {}
set ::touched_nets {}

# Balance the slice clock pins at the slow corner
# A slice whose own paths have little setup to spare can't be clocked later,
# so the latest such slice sets the target (in the base, slices 3 and 4, whose
# results run straight into the reorder buffer). An early slice gets delay
# buffers at its tap driver, so that the trunk wire keeps its length. A late
# slice loses delay buffers that the tree step put ahead of its tap. The
# timer can't show either move before the reroute, because the trunk net
# keeps its extracted wire, so the base arrival plus or minus the buffers'
# own delays is what is balanced. Hold is checked at the fast corner, where
# a buffer takes about the same share of the arrival as at the slow corner.
set spread_tolerance 10.0
set largest_step 30.0
set setup_room 50.0
set hold_room 20.0
set slices [dict create]
dict for {pin values} [slice_arrivals] {
    set slice [lindex [split $pin /] 0]
    set inputs [get_pins -filter "direction == input" $slice/*]
    set data [dict create arrival [lindex $values 0] ratio [expr {[lindex $values 1] / [lindex $values 0]}] \
                  launch_setup [worst_path_slack max slow -from [get_pins $pin]] \
                  launch_hold [worst_path_slack min fast -from [get_pins $pin]] \
                  capture_setup [worst_path_slack max slow -to $inputs] \
                  capture_hold [worst_path_slack min fast -to $inputs]]
    puts [format "eco:   %s at %.1f ps, paths from it setup %+.1f hold %+.1f ps, into it setup %+.1f hold %+.1f ps" \
        $pin [dict get $data arrival] [dict get $data launch_setup] [dict get $data launch_hold] \
        [dict get $data capture_setup] [dict get $data capture_hold]]
    dict set slices $pin $data
}
set anchors [dict filter $slices script {pin data} {expr {[dict get $data launch_setup] < $setup_room}}]
if {![dict size $anchors]} {
    set anchors $slices
}
set target [tcl::mathfunc::max {*}[lmap data [dict values $anchors] {dict get $data arrival}]]
puts [format "eco: slice pins are balanced to %.1f ps at slow, set by %s" $target [dict keys $anchors]]

set count 0
set predicted [dict create]
dict for {pin data} $slices {
    set tap [$::block findInst clktap_[lindex [split $pin /] 0]]
    if {$tap eq "NULL"} {
        error "eco: no tap driver for $pin"
    }
    set moved 0.0
    while {$target - [dict get $data arrival] - $moved > $spread_tolerance} {
        set shortfall [expr {$target - [dict get $data arrival] - $moved}]
        if {[dict get $data launch_setup] - $moved - $largest_step < $setup_room
            || [dict get $data capture_hold] - ($moved + $largest_step) * [dict get $data ratio] < $hold_room} {
            puts "eco:   $pin has no room to be clocked later"
            break
        }
        set master [expr {$shortfall > 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set buffer [insert_named_buffer $master [get_pins [$tap getName]/A] [location_of $tap] clkdelay_eco_$count]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set delay [buffer_delay $buffer]
        set moved [expr {$moved + $delay}]
        puts [format "eco:   %s %.1f ps early, %s %s (%.1f ps) ahead of %s" \
            $pin $shortfall $master [$buffer getName] $delay [$tap getName]]
        incr count
    }
    while {[dict get $data arrival] + $moved - $target > $spread_tolerance} {
        set excess [expr {[dict get $data arrival] + $moved - $target}]
        set buffer [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
        if {![regexp {^clk(delay|grt)_} [$buffer getName]]
            || ![regexp {^BUFx[24]_} [[$buffer getMaster] getName]]} {
            puts "eco:   $pin has no delay buffer left ahead of [$tap getName]"
            break
        }
        set delay [buffer_delay $buffer]
        if {[dict get $data launch_hold] + ($moved - $delay) * [dict get $data ratio] < $hold_room
            || [dict get $data capture_setup] + $moved - $delay < $setup_room} {
            puts "eco:   $pin has no room to be clocked earlier"
            break
        }
        puts [format "eco:   %s %.1f ps late, %s (%s, %.1f ps) taken out ahead of %s" \
            $pin $excess [$buffer getName] [[$buffer getMaster] getName] $delay [$tap getName]]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        lappend ::touched_nets $input
        set moved [expr {$moved - $delay}]
        incr count
    }
    dict set predicted $pin [expr {[dict get $data arrival] + $moved}]
}
dict for {pin arrival} $predicted {
    puts [format "eco:   %s expected at %.1f ps at slow" $pin $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $predicted]] - [tcl::mathfunc::min {*}[dict values $predicted]]}]
puts [format "eco: %d clock buffers added or taken out, slice pins expected to spread %.1f ps at slow" $count $spread]
progress "balanced the slice clock pins"

# Split nets whose pins are over the slew limit
# A driver over the limit sees too much wire, so a buffer beside it takes
# the loads more than 10 um away. Loads over the limit behind a driver under
# it sit at the end of a resistive wire, so a buffer among them takes them.
set count 0
set groups [dict create]
foreach pin [electrical_violators] {
    dict lappend groups [get_full_name [$pin net]] $pin
}
dict for {name pins} $groups {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects [[lindex $pins 0] net]] {
        if {[$pin is_driver]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    set box [$net getTermBBox]
    puts [format "eco:   %s driven by %s (%s), %d loads over %.1f x %.1f um" $name \
        [get_full_name $driver] [get_property [$driver instance] ref_name] [llength $loads] \
        [expr {[$box dx] / double($::dbu)}] [expr {[$box dy] / double($::dbu)}]]
    report_wire_length -net [$net getName] -detailed_route
    if {[lsearch -exact $pins $driver] >= 0} {
        set location [pin_location $driver]
        lassign $location driver_x driver_y
        set far {}
        foreach pin $loads {
            lassign [pin_location $pin] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 10.0} {
                lappend far $pin
            }
        }
    } else {
        set far $pins
        set x 0.0
        set y 0.0
        foreach pin $far {
            lassign [pin_location $pin] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $far]}]
            set y [expr {$y + $pin_y / [llength $far]}]
        }
        set location [list $x $y]
    }
    if {![llength $far]} {
        error "eco: $name is over the slew limit with no far load to split off"
    }
    set buffer [insert_named_buffer BUFx6f_ASAP7_75t_R $far $location slewbuf_eco_$count]
    puts [format "eco:   %d loads of %s onto %s at (%.1f, %.1f)" [llength $far] $name [$buffer getName] {*}$location]
    incr count
}
puts "eco: $count slew buffers"

# Swap again if the new buffers cost setup
set swaps [speed_up_setup $setup_margin 100]
puts [format "eco: %d more Vt swaps, setup %+.2f ps at slow" $swaps [sta::worst_slack -max -corner slow]]

# Delay the endpoints whose hold the edits took under the floor
# The router moves arrivals by a picosecond or two, so the endpoints are
# mended up to two picoseconds above the floor. An endpoint whose setup is
# too thin to pay for a buffer is left for the final check.
set hold_target [expr {$::hold_floor + 2.0}]
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
}
set count 0
foreach entry $endpoints {
    lassign $entry pin hold
    if {[$pin is_top_level_port]} {
        puts [format "eco:   port %s hold %+.2f ps is left for the final check" [get_full_name $pin] $hold]
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 40.0} {
        puts [format "eco:   %s hold %+.2f ps, setup %+.2f ps is too thin for a delay buffer" \
            [get_full_name $pin] $hold $setup]
        continue
    }
    set buffer [insert_named_buffer BUFx2_ASAP7_75t_R $pin [pin_location $pin] holdbuf_eco_$count]
    puts [format "eco:   %s hold %+.2f ps, %s ahead of it" [get_full_name $pin] $hold [$buffer getName]]
    incr count
}
puts [format "eco: %d hold buffers" $count]

# Print the estimate ahead of the reroute
# Changed nets keep their old extracted wire until then, so slews are not
# judged here.
foreach corner {slow fast typical} {
    puts [format "eco: edited %-7s setup %+7.2f ps, hold %+6.2f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
progress "edited the netlist"

# Legalize the new buffers alone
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
check_placement -verbose
foreach inst $::new_insts {
    puts [format "eco: %s (%s) placed at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] {*}[location_of $inst]]
}
progress "legalized [llength $::new_insts] new cells"

# Route the changed nets and the nets beside the markers again
set reroute $::touched_nets
foreach name $marker_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        lappend reroute $net
    }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [llength $reroute] nets"
global_route -end_incremental
source $::env(PRE_DETAIL_ROUTE_TCL)
set lifted_rules [lift_kept_rules $reroute]
# Stop ahead of the stubborn tiles iteration (the 7th). On the base it grew
# past 29 GB and ran for half an hour without clearing the markers between
# slice pins and straps, which no iteration after the 5th had moved.
set eco_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $eco_drc -droute_end_iter 7 -verbose 1
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
restore_rules $lifted_rules
lassign [marker_nets $eco_drc] eco_markers remaining_nets
puts "eco: router markers $base_markers in the base, $eco_markers now"
summarize_markers $eco_drc
progress "routed"

# Fill the rows and join the supplies
# The fillers stay in the base's own Vt, so that the SLVT share counts only logic.
filler_placement [lsearch -all -inline -not $::env(FILL_CELLS) *_SL]
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.rpt

# Write the database ahead of extraction
# extract_parasitics drops the router's patches from the wires, so the
# database is written first and moved into the results once the checks pass.
set routed_db [file join $::env(OBJECTS_DIR) 6_0_eco.odb]
write_db $routed_db
write_verilog $::env(RESULTS_DIR)/6_1_fill.v
progress "filled and wrote $routed_db"

# Time the result on its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) 6_0_eco.spef]
write_spef $spef
foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
}
progress "extracted"
set problems [report_figures eco]
set eco_spread [report_clocks eco]
puts "eco: worst setup path at slow"
describe_path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0] 4
puts "eco: worst hold path at fast"
describe_path [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0] 0
puts [format "eco: slice clock spread at slow %.1f ps in the base, %.1f ps now" $base_spread $eco_spread]
foreach name $base_violators {
    puts [format "eco: %s slew %.1f ps, was over the limit in the base" $name [get_property [get_pins $name] slew_max]]
}
if {[llength $problems]} {
    error "eco: the edit leaves [join $problems {, }]"
}

# Write the new variant with the base's constraints
file rename -force $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
