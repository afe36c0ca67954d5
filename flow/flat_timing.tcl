# Flat timing of both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat timing: mode $mode, $corner corner"

# Open the report
set report [open $::env(FLAT_REPORT) w]
proc emit {args} {
  puts $::report [join $args " "]
  flush $::report
}
emit flat casper_jpu mode $mode corner $corner units ps

# Read the cell and macro views
# Warning 1212 is about output-to-output arcs in the ASAP7 files and repeats for every file.
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
emit input liberty [llength $::env(FLAT_LIBERTY)] files

# Link both levels
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
puts "flat timing: linking $top_netlist with $slice_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design casper_jpu
emit input netlist bank_slice $slice_netlist
emit input netlist casper_jpu $top_netlist

# Check the slice copies
set slice_count 8
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set instance [get_cells -quiet u_slice$slice]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "bank_slice"} {
    error "u_slice$slice is not a bank_slice instance"
  }
  if {![get_property $instance is_hierarchical]} {
    error "u_slice$slice was not linked to the bank_slice netlist"
  }
}

# Count leaf cells without a timing view
# Tap and end-cap cells come in as black boxes without pins, which is harmless.
set leaves [sta::network_leaf_instances]
set unlinked 0
foreach leaf $leaves {
  if {[[$leaf cell] liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$leaf pin_iterator]
  if {[$pins has_next]} {
    incr unlinked
    puts "flat timing: no timing view for [get_full_name $leaf]"
  }
  $pins finish
}
emit link leaves [llength $leaves] slices $slice_count unlinked $unlinked

# Annotate the top, then every slice copy
# A slice's SPEF joins each port net to the top's part of that net, but reading the top's SPEF
# clears the whole net again, so the top goes first. A second read of a slice's SPEF would add its
# parasitics twice, so each file is read exactly once.
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
puts "flat timing: reading parasitics"
if {$top_spef eq ""} {
  emit input spef casper_jpu none
} else {
  read_spef $top_spef
  emit input spef casper_jpu $top_spef
}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  read_spef -path u_slice$slice $slice_spef
  emit input spef u_slice$slice $slice_spef
}

# Count loaded drivers without parasitics
# Drivers with no load, such as the clock tree's load cells and unused input ports, are left out.
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
    -> unannotated_list partial]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach name [split [string trim $unannotated_list] \n] {
  set driver [sta::find_pin [string trim $name]]
  if {$driver eq "NULL"} {
    error "cannot find the unannotated driver [string trim $name]"
  }
  if {[loaded $driver] && [incr unannotated] <= 20} {
    puts "flat timing: no parasitics on the net of [string trim $name]"
  }
}
emit annotation unannotated $unannotated partial $partial

# Constrain the mode
# The top's constraints time the slices too once they are read flat, with the macro derate and the
# BIST select held in mbist.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check that every BIST select holds 1 in mbist
if {$mode eq "mbist"} {
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set driver [get_pins -of_objects [get_nets u_slice$slice/bist_select] -filter "direction == output"]
    if {[sta::pin_sim_logic_value $driver] ne "1"} {
      error "u_slice$slice/bist_select does not read 1 in mbist"
    }
  }
}

# Name the level of a pin
proc scope {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

# Find the worst path to each endpoint
# Path ends die with the next search, so only their slack and pins are kept.
proc worst_paths {delay args} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    lappend found [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
  }
  return $found
}

# Sum up paths
proc tally {paths} {
  if {![llength $paths]} {
    return [list worst - tns - violators 0 endpoints 0]
  }
  set slacks [lmap path $paths {lindex $path 0}]
  set total 0.0
  set violators 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  return [list worst [format %.1f $worst] tns [format %.1f $total] violators $violators endpoints [llength $paths]]
}

# Sum up slack by level and across the slice boundary
# An endpoint counts for a level when its worst path starts and ends there. The crossing row takes
# the worst path through any slice pin to each endpoint.
emit section slack
set scopes [list top]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lappend scopes u_slice$slice
}
set boundary_pins [get_pins u_slice*/*]
foreach side {setup hold} delay {max min} {
  puts "flat timing: $side paths"
  set paths [worst_paths $delay]
  set by_scope [dict create]
  foreach path $paths {
    lassign $path slack start finish
    set start_scope [scope $start]
    if {$start_scope eq [scope $finish]} {
      dict lappend by_scope $start_scope $path
    }
  }
  emit slack $side all {*}[tally $paths]
  foreach level $scopes {
    set level_paths {}
    if {[dict exists $by_scope $level]} {
      set level_paths [dict get $by_scope $level]
    }
    emit slack $side $level {*}[tally $level_paths]
  }
  puts "flat timing: $side paths across the slice boundary"
  set crossing($side) [lsort -real -index 0 [worst_paths $delay -through $boundary_pins]]
  emit slack $side crossing {*}[tally $crossing($side)]
  set every($side) $paths
}

# Write the endpoint table of the top's ECO when one is asked for
# It has the format of the ECO's own mode tables (eco_modes.tcl): the worst
# slack over every endpoint of both levels, and each endpoint of the top
# (registers and ports) within 300 ps of setup or 30 ps of hold, so that the
# ECO mends what only the flat netlist shows. An endpoint inside a slice is
# left out of the rows, because the top's ECO can't edit it, but it still
# counts in the worst slack, which the ECO's table judges.
if {[info exists ::env(FLAT_TABLE)] && $::env(FLAT_TABLE) ne ""} {
  set table [open $::env(FLAT_TABLE) w]
  puts $table [join [list check mode corner endpoint slack_ps] \t]
  foreach side {setup hold} limit {300.0 30.0} {
    set slacks [lmap path $every($side) {lindex $path 0}]
    if {![llength $slacks]} {
      error "no $side path to write to $::env(FLAT_TABLE)"
    }
    puts $table [join [list worst_$side $mode $corner - [format %.3f [tcl::mathfunc::min {*}$slacks]]] \t]
    foreach path [lsort -real -index 0 $every($side)] {
      lassign $path slack start finish
      if {$slack >= $limit} {
        break
      }
      if {[scope $finish] eq "top"} {
        puts $table [join [list $side $mode $corner [get_full_name $finish] [format %.3f $slack]] \t]
      }
    }
  }
  close $table
  puts "flat timing: wrote $::env(FLAT_TABLE)"
}

# List the worst crossing paths
emit section boundary
foreach side {setup hold} {
  foreach path [lrange $crossing($side) 0 9] {
    lassign $path slack start finish
    emit path $side [format %.1f $slack] [scope $start] [scope $finish] [get_full_name $start] [get_full_name $finish]
  }
}

# Write the worst crossing paths in full
set paths_file [file rootname $::env(FLAT_REPORT)].paths
report_checks -path_delay max -through $boundary_pins -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -through $boundary_pins -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $paths_file

# Measure clock arrival at every register
# A clock pin's arrival is taken midway between its early and late rising edges.
emit section clock
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set register_pins [dict create]
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set instance [get_cells -of_objects $pin]
  set kind flops
  if {[get_property $instance ref_name] eq "fakeram_256x64"} {
    set kind macros
  }
  dict lappend register_pins [list [get_full_name $clocks] [scope $pin] $kind] $pin
  dict set clock_pin_of [get_full_name $instance] $pin
}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach level $scopes {
    foreach kind {flops macros} {
      set key [list $clock $level $kind]
      if {![dict exists $register_pins $key]} {
        continue
      }
      set times [lmap pin [dict get $register_pins $key] {arrival $pin}]
      emit arrival $clock $level $kind count [llength $times] min [format %.1f [tcl::mathfunc::min {*}$times]] \
        mean [format %.1f [mean $times]] max [format %.1f [tcl::mathfunc::max {*}$times]]
    }
  }
}

# Find the registers outside each slice that trade data with it
# These are the far ends of the worst crossing setup paths, so for slices 3 and 4 they are the top's
# bus registers and for the others mostly the neighbouring slice's.
set partners [dict create]
foreach path $crossing(setup) {
  lassign $path slack start finish
  foreach {level other} [list [scope $start] $finish [scope $finish] $start] {
    if {$level eq "top" || [scope $other] eq $level || [$other is_top_level_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $other]]
    if {[dict exists $clock_pin_of $name]} {
      dict set partners $level $name [dict get $clock_pin_of $name]
    }
  }
}

# Compare each slice with the top and with its partners
set top_mean [mean [lmap pin [dict get $register_pins {clk top flops}] {arrival $pin}]]
foreach level [lrange $scopes 1 end] {
  set slice_mean [mean [lmap pin [dict get $register_pins [list clk $level flops]] {arrival $pin}]]
  if {![dict exists $partners $level]} {
    error "no crossing path reaches $level"
  }
  set partner_pins [dict values [dict get $partners $level]]
  set partner_mean [mean [lmap pin $partner_pins {arrival $pin}]]
  emit skew clk $level slice [format %.1f $slice_mean] top [format %.1f $top_mean] \
    difference [format %.1f [expr {$slice_mean - $top_mean}]] partners [llength $partner_pins] \
    partner_mean [format %.1f $partner_mean] partner_difference [format %.1f [expr {$slice_mean - $partner_mean}]]
}

emit section end
close $report
puts "flat timing: wrote $::env(FLAT_REPORT)"
