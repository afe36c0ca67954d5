# Casper-JPU top ECO 1, setup of the new logic on the routed result

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
source $::env(TOP_FLOW)/eco1_procs.tcl
set ::start_time [clock seconds]
set record $::env(ECO1_RECORD)
set spef $::env(OBJECTS_DIR)/6_0_eco1_func.spef
set odb $::env(RESULTS_DIR)/6_1_fill.odb
foreach file [list $odb $spef $record/added.txt] {
    if {![file exists $file]} {
        error "eco1: $file is missing"
    }
}

# Read the routed result with its extracted parasitics at both corners
define_corners slow fast
foreach corner {slow fast} libs {SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach lib [eco_liberty_files $::env($libs)] {
        read_liberty -corner $corner $lib
    }
}
read_db $odb
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(SET_RC_TCL)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
progress [format "read %s, worst setup %+.2f ps" $odb [sta::worst_slack -max]]

# Hold every frozen cell and net, so that only the new logic changes
set stream [open $record/added.txt]
set added [split [string trim [read $stream]] \n]
close $stream
set new [dict create]
foreach name $added {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco1: no new cell $name in $odb"
    }
    dict set new $inst [[$inst getMaster] getName]
}
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set held {}
set start_insts [dict create]
foreach inst [$::block getInsts] {
    dict set start_insts $inst 1
    if {![dict exists $new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$::block getNets] {
    if {![string match eco1_n* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Repair slew and setup on the new logic
repair_design
repair_timing -setup -setup_margin 10
foreach object $held {
    $object setDoNotTouch 0
}

# List what the repair changed
set changed {}
set created {}
foreach inst [$::block getInsts] {
    if {![dict exists $start_insts $inst]} {
        lappend created $inst
        lappend changed $inst
    } elseif {[dict exists $new $inst] && [dict get $new $inst] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set stream [open $record/setup_changes.txt w]
foreach inst $changed {
    set name [string map {\\ {}} [$inst getName]]
    set before [expr {[dict exists $new $inst] ? [dict get $new $inst] : "-"}]
    puts $stream [join [list $name $before [[$inst getMaster] getName]] \t]
}
close $stream
progress [format "the repair resized %d new cells and added %d, worst setup %+.2f ps on estimates for them" \
    [expr {[llength $changed] - [llength $created]}] [llength $created] [sta::worst_slack -max]]
if {![llength $changed]} {
    error "eco1: the repair changed nothing"
}

# Legalize the changed cells alone, the others locked
set locked {}
foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Route the nets of the changed cells again
set reroute {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend reroute $net
        }
    }
}
set reroute [lsort -unique $reroute]
set stream [open $record/rerouted_setup.txt w]
puts $stream [join [lsort [lmap net $reroute {string map {\\ {}} [$net getName]}]] \n]
close $stream
progress "rerouting [llength $reroute] nets of the changed cells"
eco1_route $reroute $::env(REPORTS_DIR)/6_0_eco1_setup_drc.rpt
progress "routed"
eco1_finish 6_0_eco1_setup

# Add the repair's own cells to the list of new cells
set stream [open $record/added.txt a]
foreach inst $created {
    puts $stream [string map {\\ {}} [$inst getName]]
}
close $stream
progress "wrote $odb and $::env(OBJECTS_DIR)/6_0_eco1_setup.spef"
