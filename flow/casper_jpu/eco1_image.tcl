# ECO 1 picture of the center band

read_db $::env(ECO1_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "image: [$block getName] from $::env(ECO1_IMAGE_ODB)"

# Read the ECO's new cells
set stream [open $::env(ECO1_IMAGE_ADDED)]
set added [split [string trim [read $stream]] \n]
close $stream

# Hide the power grid, the fill and every wire, so that the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Nets/Signal" visible false

# Add the buffers of ECO 1's hold rounds, which are numbered from 11
foreach inst [$block getInsts] {
  if {[regexp {^holdbuf_eco1[1-9]_} [$inst getName]]} {
    lappend added [$inst getName]
  }
}

# Highlight the new registers in red, the copied logic in green and the hold buffers in cyan
# Highlight groups 4, 5 and 2 draw red, green and cyan.
set counts [dict create]
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach name $added {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "image: no cell $name in the database"
  }
  if {[string match eco1_holdbuf_* $name] || [string match holdbuf_eco1* $name]} {
    set group 2
  } elseif {[[$inst getMaster] isSequential]} {
    set group 4
  } else {
    set group 5
  }
  dict incr counts $group
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
puts "image: [dict get $counts 4] registers, [dict get $counts 5] logic cells and [dict get $counts 2] hold buffers"

# Write the area that holds every new cell, with a margin of 10 um
set margin [expr {10.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
save_image -area $area -width 900 $::env(ECO1_IMAGE)
puts [format "image: wrote %s, %.1f x %.1f um" $::env(ECO1_IMAGE) \
  [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]
