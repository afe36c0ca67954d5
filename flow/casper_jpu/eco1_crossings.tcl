# Casper-JPU slack between clk and ctl_clk

set crossing_folder [file dirname [file normalize [info script]]]
set crossing_table $::env(ECO1_TABLE)
file delete $crossing_table

# Read and time the design as the top's ECO or flat timing does
# Both scripts leave the session constrained, so the table below sees the
# same paths as their own reports.
if {[info exists ::env(FLAT_MODE)]} {
  set crossing_level flat
  source [file join $crossing_folder .. flat_timing.tcl]
  set crossing_mode $::env(FLAT_MODE)
  set crossing_corner $::env(FLAT_CORNER)
  set crossing_sdc $::env(FLAT_SDC)
} else {
  set crossing_level top
  source [file join $crossing_folder eco_modes.tcl]
  set crossing_mode $::env(ECO_MODE)
  set crossing_corner $::env(ECO_CORNER)
  set crossing_sdc $::env(TOP_SDC)
}
puts "crossings: $crossing_level $crossing_mode $crossing_corner with $crossing_sdc"

# Write the worst slack and the failing endpoints of one clock pair
# Slack is taken in seconds from the path ends, so the table is in ps
# whatever units the session reads.
proc write_pair {stream check launch capture} {
  set delay [dict get {setup max hold min} $check]
  set pair [list -from [get_clocks $launch] -to [get_clocks $capture]]
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$pair -group_path_count 1 -endpoint_path_count 1] {
    lappend worst [expr {[$path_end slack] * 1e12}]
  }
  set failing {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$pair -slack_max 0 \
                        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      lappend failing [list [get_full_name [$path_end pin]] $slack]
    }
  }
  set worst_text -
  if {[llength $worst]} {
    set worst_text [format %.2f [tcl::mathfunc::min {*}$worst]]
  }
  puts $stream [join [list pair $check $launch $capture $worst_text [llength $failing]] \t]
  foreach entry $failing {
    lassign $entry endpoint slack
    puts $stream [join [list endpoint $check $launch $capture $endpoint [format %.2f $slack]] \t]
  }
  puts [format "crossings: %-5s %-7s to %-7s worst %8s ps, %d endpoints fail" $check $launch $capture $worst_text [llength $failing]]
}

# Tabulate every clock pair and the whole design
set stream [open $crossing_table.part w]
puts $stream [join [list crossings $crossing_level $crossing_mode $crossing_corner $crossing_sdc] \t]
foreach check {setup hold} min_max {max min} {
  foreach {launch capture} {clk ctl_clk ctl_clk clk clk clk ctl_clk ctl_clk} {
    write_pair $stream $check $launch $capture
  }
  puts $stream [join [list all $check - - [format %.2f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]] -] \t]
}
puts $stream end
close $stream

# Write the worst crossing paths in full, with their clock edges
set paths [file rootname $crossing_table].paths
file delete $paths
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
  foreach delay {max min} {
    report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
      -format full_clock_expanded -digits 2 >> $paths
  }
}

# Keep the table only once it is whole
file rename -force $crossing_table.part $crossing_table
puts "crossings: wrote $crossing_table"
