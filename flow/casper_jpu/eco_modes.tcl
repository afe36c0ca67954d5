# Casper-JPU top timing of one mode at one corner

source $::env(TOP_FLOW)/eco_procs.tcl
set ::start_time [clock seconds]
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set stage $::env(ECO_STAGE)
set odb $::env(ECO_ODB)
set spef $::env(ECO_SPEF)
set table $::env(ECO_TABLE)
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        error "eco: $file is missing"
    }
}

# Read one corner, as sign-off does
# The port budgets take their reference from the clock arrivals of the
# session, so a second corner loaded beside this one would shift them.
set libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib [eco_liberty_files $::env($libs)] {
    read_liberty $lib
}
read_db $odb
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(SET_RC_TCL)
read_spef $spef

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
progress "read $odb in $mode mode at the $corner corner"

# Write the worst slacks and the endpoints near a limit
# Setup is listed below 300 ps and hold below 30 ps, so that a hold buffer
# can be weighed against the setup of every mode at both corners.
set stream [open $table w]
puts $stream [join [list check mode corner endpoint slack_ps] \t]
foreach check {setup hold} min_max {max min} limit {300.0 30.0} {
    set worst [sta::worst_slack -$min_max]
    set path_ends [find_timing_paths -path_delay $min_max -slack_max $limit \
                       -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    puts $stream [join [list worst_$check $mode $corner - [format %.3f $worst]] \t]
    set failing 0
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack < 0} {
            incr failing
        }
        puts $stream [join [list $check $mode $corner [get_full_name [$path_end pin]] [format %.3f $slack]] \t]
    }
    puts [format "eco: %s %s %s worst %s %+.2f ps, %d endpoints fail, %d within %.0f ps" \
        $stage $mode $corner $check $worst $failing [llength $path_ends] $limit]
    if {[llength $path_ends]} {
        describe_path [lindex $path_ends 0] 3
    }
}
close $stream
