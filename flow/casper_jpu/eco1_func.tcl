# Casper-JPU top ECO 1, the functional change

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set ::start_time [clock seconds]
set start_dir $::env(ECO1_START_DIR)
set edits $::env(ECO1_EDITS)
set record $::env(ECO1_RECORD)
foreach file [list $start_dir/6_final.odb $edits] {
    if {![file exists $file]} {
        error "eco1: $file is missing"
    }
}
file mkdir $record

# Read the frozen top with its parasitics at both corners
# Timing serves only the hold buffers below, in the functional mode of the
# ECO's constraints. The tables that pick their endpoints cover every mode.
define_corners slow fast
foreach corner {slow fast} libs {SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach lib [eco_liberty_files $::env($libs)] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_dir/6_final.odb
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set start_insts [llength [$::block getInsts]]
set start_nets [llength [$::block getNets]]
progress "read $start_dir/6_final.odb: $start_insts cells, $start_nets nets"

# Index the cells and nets by their names without escapes
set ::by_name [dict create]
foreach inst [$::block getInsts] {
    dict set ::by_name [string map {\\ {}} [$inst getName]] $inst
}
set ::net_by_name [dict create]
foreach net [$::block getNets] {
    dict set ::net_by_name [string map {\\ {}} [$net getName]] $net
}
set ::start_names [dict keys $::by_name]

# Take the fillers out and start tracking changed nets
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set ::new_insts {}
set ::new_registers {}
set ::touched_nets {}
set ::old_nets {}
set ::new_nets [dict create]
set ::clock_of [dict create]
set ::clock_peers [dict create]
set ::matched {}

# Return a database cell by its plain name
proc find_cell {name} {
    if {![dict exists $::by_name $name]} {
        error "eco1: the database has no cell $name"
    }
    return [dict get $::by_name $name]
}

# Return the net on a pin, and give the pin a net of its own if it has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco1_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin]
        $iterm connect $net
    }
    return $net
}

# Return the net of an input port, past its input buffer
# Every port keeps its own buffer, so a new load joins the buffer's output.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco1: the database has no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Return the net that an edit names as a source
proc source_net {kind args} {
    switch $kind {
        net {
            return [dict get $::new_nets [lindex $args 0]]
        }
        pin {
            return [pin_net [find_cell [lindex $args 0]] [lindex $args 1]]
        }
        port {
            return [port_net [lindex $args 0]]
        }
        match {
            set candidates {}
            foreach name [lindex $args 0] {
                if {![dict exists $::net_by_name $name]} {
                    error "eco1: the database has no net $name"
                }
                lappend candidates [dict get $::net_by_name $name]
            }
            return [lindex $candidates 0]
        }
    }
    error "eco1: unknown source $kind"
}

# Apply one edit of the list that eco1_patch.py writes
proc eco1_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
    lappend ::touched_nets $name
}

proc eco1_cell {name master kind} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name"
    }
    dict set ::by_name $name $inst
    lappend ::new_insts $inst
    if {$kind eq "register"} {
        lappend ::new_registers $inst
    }
}

proc eco1_connect {name pin kind args} {
    set net [source_net $kind {*}$args]
    [[find_cell $name] findITerm $pin] connect $net
    if {$kind eq "match"} {
        lappend ::matched [list [find_cell $name] $pin [lindex $args 0]]
    } else {
        lappend ::touched_nets [$net getName]
    }
}

proc eco1_clock {name clock} {
    dict set ::clock_of $name $clock
}

proc eco1_clock_peers {clock names} {
    dict set ::clock_peers $clock [lmap name $names {find_cell $name}]
}

proc eco1_rewire {name pin kind args} {
    set iterm [[find_cell $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [source_net $kind {*}$args]
    $iterm connect $net
    lappend ::old_nets $old
    lappend ::touched_nets [$old getName] [$net getName]
}

# Buffer the endpoints that the phase allowance takes under the hold floor
# The new logic's own paths are timed once routed, with every other path.
source $::env(TOP_FLOW)/eco1_procs.tcl
set setup_margin [expr {double($::env(TOP_ECO_SETUP_MARGIN))}]
set hold_count [eco1_hold_buffers $::env(ECO1_HOLD_TABLES) [expr {double($::env(TOP_ECO_HOLD_FLOOR))}] \
    [expr {double($::env(TOP_ECO_HOLD_TARGET))}] [expr {double($::env(TOP_ECO_SETUP_MARGIN))}] BUFx2_ASAP7_75t_R 4]
set hold_insts $::new_insts
set ::touched_nets [lmap net $::touched_nets {$net getName}]
progress "inserted $hold_count hold buffers"

# Copy the cones
source $edits
progress "made [expr {[llength $::new_insts] - [llength $hold_insts]}] cells, [llength $::new_registers] of them registers, and [dict size $::new_nets] nets"

# Remove the logic that no longer drives anything
# Only the cones that the changed registers left are swept, so that no
# other cell of the frozen top is touched.
set removed {}
set queue [lmap net $::old_nets {$net getName}]
while {[llength $queue]} {
    set net [$::block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [lsearch -exact $::new_insts $inst] >= 0
        || [string match ICG* [$master getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed [list [string map {\\ {}} [$inst getName]] [$master getName] {*}[location_of $inst]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        lappend queue [$input getName]
        lappend ::touched_nets [$input getName]
    }
}
set removed_names [lmap entry $removed {lindex $entry 0}]
set stream [open $record/removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $stream [join $entry \t]
}
close $stream
progress "removed [llength $removed] cells that drove only the replaced logic (listed in $record/removed.txt)"

# Place each new cell at the mean of the cells that it connects to
# New cells start at the mean of their placed neighbours and are moved
# toward each other for a few rounds, so that a cone stays between its
# leaves and its register.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driving [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] != $driving} {
                lappend points [$other getInst]
            }
        }
        if {!$driving} {
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    return $points
}

set position [dict create]
foreach inst $hold_insts {
    dict set position $inst [$inst getLocation]
}
set copied [lrange $::new_insts [llength $hold_insts] end]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
    foreach inst $copied {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point [neighbours $inst] {
            if {[llength $point] == 2} {
                lassign $point x y
            } elseif {[lsearch -exact $::new_insts $point] >= 0} {
                if {![dict exists $position $point]} {
                    continue
                }
                lassign [dict get $position $point] x y
            } else {
                lassign [$point getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $copied {
    if {![dict exists $position $inst]} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $position $inst]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, a site clear of their neighbours
# The frozen cells are locked, so none of them moves. A new cell that abuts a
# register can leave that register's pin without an access point (see
# eco_hold.tcl), hence the padding.
foreach inst $::new_insts {
    dpl::set_padding_inst $inst 1 1
}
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
set moved 0.0
foreach inst $::new_insts {
    lassign [dict get $position $inst] x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, (abs($x - $x0) + abs($y - $y0)) / double($::dbu))}]
}
progress [format "legalized %d new cells, at most %.1f um from their targets" [llength $::new_insts] $moved]

# Join the new loads on database nets to the nearest net of the same function
# These are the outputs of one buffer tree. A function with four or more
# new loads gets a buffer of its own at their mean, fed from the tree's
# nearest net, so that the frozen tree takes one load more and its own
# paths keep their timing. The core reset's tree took 33 loads directly in
# a trial, and ld_tready lost 38 ps of flat setup.
proc nearest_net {names x y} {
    set best NULL
    set best_distance 0
    foreach name $names {
        set net [dict get $::net_by_name $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x1 y1
                set length [expr {abs($x - $x1) + abs($y - $y1)}]
                if {$best eq "NULL" || $length < $best_distance} {
                    set best $net
                    set best_distance $length
                }
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no driven net among $names"
    }
    return $best
}

set groups [dict create]
foreach entry $::matched {
    lassign $entry inst pin names
    dict lappend groups $names [list $inst $pin]
}
set fanout_buffers {}
dict for {names loads} $groups {
    if {[llength $loads] < 4} {
        foreach load $loads {
            lassign $load inst pin
            set iterm [$inst findITerm $pin]
            set net [nearest_net $names {*}[$inst getLocation]]
            $iterm disconnect
            $iterm connect $net
            lappend ::touched_nets [$net getName]
        }
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [[lindex $load 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set index [llength $fanout_buffers]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco1_fanout_$index]
    set output [odb::dbNet_create $::block eco1_n_fanout_$index]
    set source [nearest_net $names $x $y]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    foreach load $loads {
        lassign $load inst pin
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend fanout_buffers $buffer
    lappend ::new_insts $buffer
    lappend ::touched_nets [$source getName] [$output getName]
}

# Legalize the fanout buffers alone
if {[llength $fanout_buffers]} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fanout_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $fanout_buffers {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $fanout_buffers {
        dpl::set_padding_inst $inst 0 0
    }
}
progress "joined [llength $::matched] loads to database nets, with [llength $fanout_buffers] fanout buffers"

# Clock each new register from the leaf of its nearest peer
# A peer is a frozen register that the reference clocks from the same net,
# so the new register joins a leaf net of the same tree and gate.
proc nearest {x y candidates} {
    set best NULL
    set best_distance 0
    foreach candidate $candidates {
        lassign [$candidate getLocation] x1 y1
        set length [expr {abs($x - $x1) + abs($y - $y1)}]
        if {$best eq "NULL" || $length < $best_distance} {
            set best $candidate
            set best_distance $length
        }
    }
    return $best
}

set leaves {}
foreach inst $::new_registers {
    set name [string map {\\ {}} [$inst getName]]
    set clock [dict get $::clock_of $name]
    if {![dict exists $::clock_peers $clock]} {
        error "eco1: no frozen register is clocked by $clock"
    }
    set peer [nearest {*}[$inst getLocation] [dict get $::clock_peers $clock]]
    set leaf [[$peer findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    lappend ::touched_nets [$leaf getName] [[$peer findITerm SE] getNet]
    lappend leaves [$leaf getName]
    puts "eco1: $name clocked from [$leaf getName] as [string map {\\ {}} [$peer getName]] is"
}
set leaves [lsort -unique $leaves]
progress "clocked [llength $::new_registers] new registers from [llength $leaves] leaf nets"

# Stitch the new registers into the chain of the nearest peer, ahead of it
# The new registers run in a nearest-neighbour order from the peer's scan
# source to the peer, and the chain map is written again from the database.
if {[llength $::new_registers]} {
    set sum_x 0
    set sum_y 0
    foreach inst $::new_registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set clock [dict get $::clock_of [string map {\\ {}} [[lindex $::new_registers 0] getName]]]
    set stitched {}
    foreach peer [dict get $::clock_peers $clock] {
        if {[[$peer findITerm SI] getNet] ne "NULL"} {
            lappend stitched $peer
        }
    }
    set count [llength $::new_registers]
    set anchor [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $stitched]
    set source_iterm [$anchor findITerm SI]
    set scan_net [$source_iterm getNet]
    $source_iterm disconnect
    lappend ::touched_nets [$scan_net getName]
    set remaining $::new_registers
    set previous NULL
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set previous [$iterm getInst]
        }
    }
    if {$previous eq "NULL"} {
        error "eco1: the scan input of [$anchor getName] has no driving cell"
    }
    set order {}
    while {[llength $remaining]} {
        set next [nearest {*}[$previous getLocation] $remaining]
        set remaining [lsearch -all -inline -not -exact $remaining $next]
        [$next findITerm SI] connect $scan_net
        set scan_net [pin_net $next QN]
        lappend ::touched_nets [$scan_net getName]
        lappend order [string map {\\ {}} [$next getName]]
        set previous $next
    }
    $source_iterm connect $scan_net
    puts "eco1: chain order ahead of [string map {\\ {}} [$anchor getName]]: [join $order {, }]"
    progress "stitched [llength $order] new registers ahead of [string map {\\ {}} [$anchor getName]]"
}

# Take every net of a new cell into the route
foreach inst $::new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend ::touched_nets [[$iterm getNet] getName]
        }
    }
}

# Route the changed nets again
# The scan nets of the registers within 1 um of a new cell are routed too.
# The hold ECO takes 2 um, which here added 662 nets to the 459 changed ones,
# in the register file's dense rows.
set reroute {}
foreach name [lsort -unique $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend reroute $net
    }
}
set scan_nets [nearby_scan_nets $::new_insts 1.0]
set reroute [lsort -unique [concat $reroute $scan_nets]]
set stream [open $record/rerouted.txt w]
puts $stream [join [lsort [lmap net $reroute {string map {\\ {}} [$net getName]}]] \n]
close $stream
progress "rerouting [llength $reroute] nets, [llength $scan_nets] of them scan nets near a new cell (listed in $record/rerouted.txt)"
eco1_route $reroute $::env(REPORTS_DIR)/6_0_eco1_func_drc.rpt
progress "routed"

# Fill, write and extract
eco1_finish 6_0_eco1_func
set stream [open $record/added.txt w]
foreach inst [lsort [lmap inst $::new_insts {string map {\\ {}} [$inst getName]}]] {
    puts $stream $inst
}
close $stream
progress [format "wrote %s: %d cells added, %d removed, %d nets rerouted of %d" $::env(RESULTS_DIR)/6_1_fill.odb \
    [llength $::new_insts] [llength $removed] [llength $reroute] $start_nets]
