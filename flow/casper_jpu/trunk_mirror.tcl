# Mirrored slice clock trunk

# Lay out the trunk of each half on the levels of its four slice pins
# Every slice is reached through exactly three stages that each drive the
# wire delay of one level pitch (116 um on M7), then a tap that drives about
# 40 um to its pin, so that the eight paths carry the same wire and the same
# cells and keep their balance from SS to FF. The outer slice takes the
# spine. The second slice turns back down on M7, and the two that must end on
# the level where a stage started run that stage across their channel on M4.
# The south half is the mirror image of the north, level for level.
#
#   level  slice      path after the root
#   3      outer      spine 0, 1, 2, tap
#   2      third      spine 0, 1, across, tap (west)
#   1      second     spine 0, up, down, tap
#   0      inner      spine 0, return, band, tap (west)
proc trunk_site {half level_y column row} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$column - double([$master getWidth]) / $dbu / 2.0}]
  set step [expr {1.5 + $row * $height}]
  if {$half eq "north"} {
    return [list $x [expr {$level_y - $step}]]
  }
  return [list $x [expr {$level_y + $step - $height}]]
}

proc trunk_stage {master name feed half level_y column row} {
  lassign [trunk_site $half $level_y $column $row] x y
  set inst [trunk_buffer $master $name $x $y]
  [$inst findITerm A] connect $feed
  return $inst
}

# Find the middles of the gaps between the M7 power straps
# Each vertical stage stands under a gap of its own, so that no two runs
# share a column and none starts under a strap.
set probe_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getName] eq "M7" && [$box yMin] <= $probe_y && [$box yMax] >= $probe_y} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set gaps {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lappend gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
}
puts "cts: [llength $straps] M7 straps across the die"

set trunk_cells {}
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
  set levels {}
  foreach slice $slices {
    lappend levels [lindex $slice 2]
  }
  set pin_x [lindex [lindex $slices 0] 1]
  dict set first_levels $half [lindex $levels 0]
  set pitch [expr {abs([lindex $levels 3] - [lindex $levels 0]) / 3.0}]

  # Run the stages that keep their level 0.69 of a pitch across on M4
  # M4 has 2.1 times the resistance and capacitance product of M7 a micron
  # (20.3 ohm and 0.189 fF against 12.5 and 0.147), so this length gives the
  # wire delay of one pitch on M7 and nearly its load (15 against 17 fF).
  set across_length [expr {0.69 * $pitch}]
  set target [expr {$pin_x + $across_length / 2.0}]
  set nearest 0
  for {set index 1} {$index < [llength $gaps]} {incr index} {
    if {abs([lindex $gaps $index] - $target) < abs([lindex $gaps $nearest] - $target)} {
      set nearest $index
    }
  }
  set east [lindex $gaps $nearest]
  set up_column [lindex $gaps [expr {$nearest - 1}]]
  set down_column [lindex $gaps [expr {$nearest - 2}]]
  set return_column [lindex $gaps [expr {$nearest + 1}]]
  set west [expr {$east - $across_length}]
  puts [format "cts: %s trunk, level pitch %.2f um, columns at %.2f, %.2f, %.2f, %.2f and %.2f um" \
    $half $pitch $west $down_column $up_column $east $return_column]

  # Spine out to the outer slice
  set feed $root_net
  set spine {}
  for {set stage 0} {$stage < 3} {incr stage} {
    set inst [trunk_stage $trunk_master clktrunk_${half}_$stage $feed $half [lindex $levels $stage] $east 0]
    set feed [trunk_net clktrunk_${half}_${stage}_net $inst]
    lappend spine $feed
    lappend trunk_cells $inst
  }
  set spine_0 [lindex $spine 0]
  set spine_1 [lindex $spine 1]

  # Second slice: up one level and back down
  set up [trunk_stage $trunk_master clkpad_${half}_up $spine_0 $half [lindex $levels 1] $up_column 0]
  set up_net [trunk_net clkpad_${half}_up_net $up]
  set down [trunk_stage $trunk_master clkpad_${half}_down $up_net $half [lindex $levels 2] $down_column 0]
  set down_net [trunk_net clkpad_${half}_down_net $down]

  # Third slice: across its own channel
  set across [trunk_stage $trunk_master clkpad_${half}_across $spine_1 $half [lindex $levels 2] $east 1]
  set across_net [trunk_net clkpad_${half}_across_net $across]

  # Inner slice: back to the band, then across it
  set turn [trunk_stage $trunk_master clkpad_${half}_return $spine_0 $half [lindex $levels 1] $return_column 0]
  set turn_net [trunk_net clkpad_${half}_return_net $turn]
  set band [trunk_stage $trunk_master clkpad_${half}_band $turn_net $half [lindex $levels 0] $return_column 0]
  set band_net [trunk_net clkpad_${half}_band_net $band]
  lappend trunk_cells $up $down $across $turn $band

  # Tap each slice from the end of its path
  set taps [list \
    [list 0 $band_net $west 0] \
    [list 1 $down_net $east 1] \
    [list 2 $across_net $west 0] \
    [list 3 [lindex $spine 2] $east 0]]
  foreach tap $taps {
    lassign $tap level feed column row
    set inst [lindex [lindex $slices $level] 0]
    set driver [trunk_stage $trunk_master clktap_[$inst getName] $feed $half [lindex $levels $level] $column $row]
    set tap_net [trunk_net clktap_[$inst getName]_net $driver]

    # Drive the pin from a buffer beside it
    # The global router holds only nets that drive no register clock pin to
    # the clock layers, and a slice's clk pin counts as one. Without this
    # buffer the tap's 40 um run is a leaf net and took 37 um of M2 on one
    # slice and none on its twin.
    set pin_buffer [trunk_stage $trunk_master clkpin_[$inst getName] $tap_net $half [lindex $levels $level] \
      [lindex [lindex $slices $level] 1] 1]
    set pin_net [trunk_net clkpin_[$inst getName]_net $pin_buffer]
    [$inst findITerm clk] connect $pin_net
    lappend trunk_cells $pin_buffer
    lappend trunk_cells $driver
  }
}

# Keep the neighbours of the trunk's M4, M6 and M7 runs one track away
# A signal on the next track nearly doubled the capacitance of two south
# spine nets of release 1.0 (13.5 and 13.7 fF of coupling), and a doubled
# width could not be routed clean against default vias, so the rule widens
# spacing only. A rule on M5 and two clear tracks on M7 sent eight vertical
# stages to M5 with 70 to 86 um of detour at global route, and the slice pins
# then arrived 60 to 150 ps later.
create_ndr -name clk_trunk_spacing -spacing {M4 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {[regexp {^clk(trunk|pad|tap|pin)_} [$net getName]] && [$net getName] ne "clktrunk_root_net"} {
    assign_ndr -ndr clk_trunk_spacing -net [$net getName]
  }
}

# Legalize the trunk and hold its cells, so that the twins stay mirrored
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Report how far each south cell stands from the mirror image of its north twin
set axis [expr {([dict get $first_levels north] + [dict get $first_levels south]) / 2.0}]
set worst 0.0
foreach inst $trunk_cells {
  set name [$inst getName]
  if {[regexp {^(clktap|clkpin)_u_slice([0-3])$} $name -> kind index]} {
    set twin [$block findInst ${kind}_u_slice[expr {7 - $index}]]
  } elseif {[string match *_north_* $name]} {
    set twin [$block findInst [string map {_north_ _south_} $name]]
  } else {
    continue
  }
  set box [$inst getBBox]
  set twin_box [$twin getBBox]
  set dx [expr {abs([$box xMin] - [$twin_box xMin]) / double($dbu)}]
  set dy [expr {abs(2.0 * $axis - [$box yMax] / double($dbu) - [$twin_box yMin] / double($dbu))}]
  set worst [expr {max($worst, $dx, $dy)}]
}
puts [format "cts: %d trunk cells, south twins within %.2f um of the mirror image about y = %.2f um" \
  [llength $trunk_cells] $worst $axis]
estimate_parasitics -placement

# Balance the top's registers and ctl_clk against the trunk, then legalize and balance again
# The second pass mends what legalization moved, since the delay buffers stand
# in crowded channels. The slice pins are read with clock wires on M7, where
# the trunk runs, and the register trees with clock wires on M5.
lassign [crossing_registers] core_crossing control_crossing
set core_pins [register_pins clk]
foreach pass {first second} {
  set_wire_rc -clock -layer M7
  set ::balance_estimate {estimate_parasitics -placement}

  # Report the slice pins, and leave them unpadded
  # This estimate takes the runs across on M4 for M7 and shows those slices
  # 13 to 20 ps early, while the global-route balance, which reads the real
  # layers, can only add delay.
  set arrivals [slice_arrivals]
  set values [dict values $arrivals]
  dict for {pin arrival} $arrivals {
    puts [format "clock balance: %s at %.1f ps" $pin $arrival]
  }
  puts [format "clock balance: slice pins spread %.1f ps on clock wires on M7" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  set slice_mean [mean_arrival [get_pins u_slice*/clk]]
  set_wire_rc -clock -layer M5
  balance_top_registers $core_pins $slice_latency $delay_master $slice_mean
  balance_control_clock $core_crossing $control_crossing $delay_master
  detailed_placement
}
