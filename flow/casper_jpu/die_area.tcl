# Die area from the slice outline

source $::env(TOP_FLOW)/geometry.tcl
set geometry [top_geometry]

# Hand the die to initialize_floorplan
# The core stops one row short of the north and south edges, so that the outer rails lie inside the
# die and reach the M5 straps.
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 0.270 %.3f %.3f" $die_width [expr {$die_height - 0.27}]]
puts [format "Die %s um, slice %.3f x %.3f um, center band %.3f to %.3f um" $::env(DIE_AREA) \
  [dict get $geometry slice_width] [dict get $geometry slice_height] \
  [dict get $geometry band_low] [dict get $geometry band_high]]
