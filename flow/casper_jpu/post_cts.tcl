# Slice clock trunk and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_latency [expr {double($::env(TOP_SLICE_LATENCY_PS))}]
source $::env(TOP_FLOW)/clock_balance.tcl
set ::balance_prefix clkdelay_

proc trunk_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Gather the builder's roots on clk behind one buffer
# The builder splits clk into a tree for the clock gates and one for the
# ungated registers. One buffer ahead of both gives the delay chain below a
# single place to grow.
set port_net [$block findNet clk]
set root_pins {}
set root_iterms {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend root_iterms $iterm
  }
}
if {[llength $root_pins] == 0} {
  error "cts: no tree on clk"
}
lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] root_x root_y
insert_buffer -buffer_cell [$trunk_master getName] -load_pins $root_pins \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name clkroot_top -net_name clkroot_top_net

# Rename the new buffer, since insert_buffer appends a number to the name given
# The balance finds it by name, here and after global routing.
[[[[lindex $root_iterms 0] getNet] getFirstOutput] getInst] rename clkroot_top
puts "cts: [llength $root_pins] tree roots on clk gathered behind clkroot_top"

# Find each slice's clock pin and the side it faces
set halves {north {} south {}}
foreach entry $::top_slice_clocks {
  lassign $entry inst old_net
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set slice_box [$inst getBBox]
  set center_y [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu}]
  if {$pin_y < $center_y} {
    dict lappend halves north [list $inst $pin_x $pin_y -1.5]
  } else {
    dict lappend halves south [list $inst $pin_x $pin_y 1.5]
  }
}
set die [$block getDieArea]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Place the root beside the clk port and hang both the trunk and the register trees on it
# The port's driving cell is weak, and the second route's 80 um of port net to
# a root in the middle of the die took 107 ps at the slow corner. The shared
# root also puts it on the common path of every slice and top register.
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_root [trunk_buffer $trunk_master clktrunk_root 1.0 $port_y]
[$trunk_root findITerm A] connect $port_net
set root_net [trunk_net clktrunk_root_net $trunk_root]
set register_root [[$block findInst clkroot_top] findITerm A]
$register_root disconnect
$register_root connect $root_net
set first_pin_x [lindex [lindex [dict get $halves north] 0] 1]

# Build the slice trunk, mirrored on request
set mirror_trunk [expr {[info exists ::env(TOP_TRUNK)] && $::env(TOP_TRUNK) eq "mirror"}]
if {$mirror_trunk} {
  source $::env(TOP_FLOW)/trunk_mirror.tcl
} else {
  # Run a spine from the center outward, one stage in front of each slice, and
  # tap each slice through its own driver. The inner slices get the stages that
  # the outer ones spend on the spine, so that all eight see the same count.
  set slice_drivers {}
  foreach half {north south} {
    set slices [dict get $halves $half]
    if {$half eq "north"} {
      set slices [lsort -real -index 2 $slices]
    } else {
      set slices [lsort -real -decreasing -index 2 $slices]
    }
    if {[llength $slices] != 4} {
      error "cts: expected four slices on the $half side"
    }
    set feed $root_net
    set stage 0
    foreach slice $slices {
      lassign $slice inst pin_x pin_y offset
      set spine [trunk_buffer $trunk_master clktrunk_${half}_$stage [expr {$pin_x + 2.0}] [expr {$pin_y + $offset}]]
      [$spine findITerm A] connect $feed
      set feed [trunk_net clktrunk_${half}_${stage}_net $spine]
      set driver [trunk_buffer $trunk_master clktap_[$inst getName] [expr {$pin_x - 2.0}] [expr {$pin_y + $offset}]]
      [$driver findITerm A] connect $feed
      set tap_net [trunk_net clktap_[$inst getName]_net $driver]
      [$inst findITerm clk] connect $tap_net
      dict set slice_drivers [$inst getName] [list $driver [expr {3 - $stage}]]
      incr stage
    }
  }

  # Legalize the trunk, then add the inner slices' extra stages
  detailed_placement
  estimate_parasitics -placement
  dict for {slice entry} $slice_drivers {
    lassign $entry driver extra
    for {set stage 0} {$stage < $extra} {incr stage} {
      delay_ahead [$driver getName]/A $trunk_master
    }
  }

  # Balance the trunk, the top's registers and ctl_clk, then legalize and balance again
  # The second pass mends what legalization moved, since the delay buffers stand
  # in crowded channels. The slice pins are compared with clock wires on M7,
  # where the global router puts the spine: with the M5 estimate of the
  # register trees, the first route's inner slices were padded for spine delay
  # that M7 does not have, and reached their pins up to 80 ps after the outer ones.
  set slice_tap_drivers {}
  dict for {slice entry} $slice_drivers {
    dict set slice_tap_drivers $slice [[lindex $entry 0] getName]
  }
  lassign [crossing_registers] core_crossing control_crossing
  set core_pins [register_pins clk]
  foreach pass {first second} {
    set_wire_rc -clock -layer M7
    set ::balance_estimate {estimate_parasitics -placement}
    balance_slice_pins $slice_tap_drivers $delay_master
    set_wire_rc -clock -layer M5
    balance_top_registers $core_pins $slice_latency $delay_master
    balance_control_clock $core_crossing $control_crossing $delay_master
    detailed_placement
  }
}

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Repair the mirrored trunk with clock wires on M7
# Every slice path of that trunk carries three pitches of trunk wire, which the
# M5 estimate put 77 ps late. Repair then chased slice paths that global
# routing does not have, and left -65.7 ps of setup after 4,156 hold buffers,
# against -13.2 ps after 2,822 on M7.
if {$mirror_trunk} {
  set_wire_rc -clock -layer M7
}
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
