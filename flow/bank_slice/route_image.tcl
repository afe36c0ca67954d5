# Routed slice picture

read_db $::env(SLICE_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
puts "image: [$block getName] from $::env(SLICE_IMAGE_ODB)"

# Hide the power grid, the fill and the signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Highlight every clock net in red
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    gui::highlight_net [$net getName] 4
    incr clock_nets
  }
}
puts "image: $clock_nets clock nets"

# Color the port nets by the edge of their pin
# Highlight groups 0, 2 and 8 are green, cyan and orange.
set edge_groups {north 0 south 2 west 8 east 8}
set edge_count {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  gui::highlight_net [$net getName] [dict get $edge_groups $edge]
  dict incr edge_count $edge
}
dict for {edge count} $edge_count {
  puts "image: $count $edge pins"
}

# Name each macro by its bank and half
# The instance names are too long for the macro's width, so two short lines are drawn instead.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set path [split [string map {\\/ /} [$inst getName]] /]
  add_label -position [list $x [expr {$y + 2.0}]] -color black [lindex $path 0]
  add_label -position [list $x [expr {$y - 2.0}]] -color black [lindex $path 1]
}

# Write the slice at 0.2 um a pixel, fine enough for the GUI to draw the cells
save_image -area [list 0 0 $die_width $die_height] -width 800 $::env(SLICE_IMAGE)
puts "image: wrote $::env(SLICE_IMAGE)"
