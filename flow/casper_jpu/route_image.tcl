# Routed top picture

read_db $::env(TOP_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
puts "image: [$block getName] from $::env(TOP_IMAGE_ODB)"

# Hide the power grid, its layers and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {V7 M8 V8 M9 V9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the slices as plain named blocks and leave out the signal wires
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" color black
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Nets/Signal" visible false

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
set edge_groups {west 0 east 2 south 8 north 8}
set edge_pins {}
set edge_prefixes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  gui::highlight_net [$net getName] [dict get $edge_groups $edge]
  if {$edge in {west east}} {
    dict lappend edge_pins $edge [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    dict lappend edge_pins $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[regexp {^[a-z]+_} [$bterm getName] prefix]} {
    dict set edge_prefixes $edge $prefix 1
  }
}
dict for {edge places} $edge_pins {
  puts [format "image: %d %s pins from %.1f to %.1f um along the edge" [llength $places] $edge \
    [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}

# Write the whole strip
# The area is always given, because the offscreen window has no size of its
# own and save_image fails on an empty view.
save_image -area [list 0 0 $die_width $die_height] -width 360 $::env(TOP_IMAGE)
puts "image: wrote $::env(TOP_IMAGE)"

# Find the center band, the widest gap between two slices
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$inst getName] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set slice_boxes [lsort -real -index 1 $slice_boxes]
set band {}
set band_height 0.0
foreach lower [lrange $slice_boxes 0 end-1] upper [lrange $slice_boxes 1 end] {
  set gap [expr {[lindex $upper 1] - [lindex $lower 2]}]
  if {$gap > $band_height} {
    set band_height $gap
    set band [list $lower $upper]
  }
}
lassign $band lower upper
set band_bottom [lindex $lower 2]
set band_top [lindex $upper 1]
puts [format "image: center band between %s and %s, y %.2f to %.2f um" \
  [lindex $lower 0] [lindex $upper 0] $band_bottom $band_top]

# Label the neighbours, the port groups and the clock ports beside the band
set margin 25.0
set crop_bottom [expr {$band_bottom - $band_height}]
set crop_top [expr {$band_top + $band_height}]
set middle_x [expr {$die_width / 2.0}]
add_label -position [list $middle_x [expr {$crop_top - 4.0}]] -color black [lindex $upper 0]
add_label -position [list $middle_x [expr {$crop_bottom + 4.0}]] -color black [lindex $lower 0]
set edge_x [dict create west [expr {-$margin / 2.0}] east [expr {$die_width + $margin / 2.0}]]
foreach {edge color} {west green east cyan} {
  set top_pin [tcl::mathfunc::max {*}[dict get $edge_pins $edge]]
  set text [join [lsort [dict keys [dict get $edge_prefixes $edge]]] " "]
  add_label -position [list [dict get $edge_x $edge] [expr {$top_pin - 4.0}]] -color $color $text
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$bterm getNet] getSigType] eq "CLOCK" && [$box xMin] <= [$die xMin]
      && $y > $crop_bottom && $y < $crop_top} {
    add_label -position [list [dict get $edge_x west] $y] -color red [$bterm getName]
  }
}

# Write the center band with its neighbours' edges
# The GUI leaves out cells less than a pixel tall, so the crop is kept at
# about 0.23 um a pixel to show the band's logic.
save_image -area [list -$margin $crop_bottom [expr {$die_width + $margin}] $crop_top] -width 900 \
  $::env(TOP_IMAGE_CENTER)
puts "image: wrote $::env(TOP_IMAGE_CENTER)"
