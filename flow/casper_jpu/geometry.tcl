# Top floorplan geometry

# Return the die size, the bands and each slice's lower edge, from the slice outline
proc top_geometry {} {
  set slice_master [[ord::get_db] findMaster bank_slice]
  if {$slice_master eq "NULL"} {
    utl::error FLW 901 "bank_slice has no LEF view: build the slice abstract first"
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
  set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

  # Add up the vertical budget
  set side_margin 1.0
  set north_margin 1.2
  set south_band 8.0
  set channel 5.0
  set center_band 40.0
  set die_width [expr {$slice_width + 2 * $side_margin}]
  set die_height [expr {$north_margin + 8 * $slice_height + 6 * $channel + $center_band + $south_band}]

  # Keep the strip at 6:1 by growing the center band or the side margins
  if {6.0 * $die_width > $die_height} {
    set center_band [expr {$center_band + 6.0 * $die_width - $die_height}]
    set die_height [expr {6.0 * $die_width}]
  } else {
    set die_width [expr {$die_height / 6.0}]
    set side_margin [expr {($die_width - $slice_width) / 2.0}]
  }

  # Stack slices 7 to 4 from the south band, then the center band, then slices 3 to 0
  set pitch [expr {$slice_height + $channel}]
  set band_low [expr {$south_band + 4 * $slice_height + 3 * $channel}]
  set band_high [expr {$band_low + $center_band}]
  set slice_y {}
  for {set s 0} {$s < 4} {incr s} {
    dict set slice_y $s [expr {$band_high + (3 - $s) * $pitch}]
  }
  for {set s 4} {$s < 8} {incr s} {
    dict set slice_y $s [expr {$south_band + (7 - $s) * $pitch}]
  }

  # Lay out each rail's bumps 50 um apart both ways, centered on the die, VSS 25 um east of VDD
  set bump_pitch 50.0
  set bump_columns [expr {int($die_width / $bump_pitch)}]
  set bump_rows [expr {int($die_height / $bump_pitch)}]
  set bump_x [expr {($die_width - $bump_columns * $bump_pitch) / 2.0 + $bump_pitch / 4.0}]
  set bump_y [expr {($die_height - $bump_rows * $bump_pitch) / 2.0 + $bump_pitch / 2.0}]

  return [dict create die_width $die_width die_height $die_height \
    slice_width $slice_width slice_height $slice_height side_margin $side_margin \
    south_band $south_band channel $channel band_low $band_low band_high $band_high \
    slice_y $slice_y bump_pitch $bump_pitch bump_columns $bump_columns bump_rows $bump_rows \
    bump_x $bump_x bump_y $bump_y]
}
