# Slice placement

source $::env(TOP_FLOW)/geometry.tcl
set geometry [top_geometry]
set x [dict get $geometry side_margin]

# Find the slices and order them by their index
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bank_slice" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set slices $index [$inst getName]
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 902 "expected 8 bank_slice instances, found [dict size $slices]"
}

# Stack slices 0 to 3 upright and mirror 4 to 7, so that every slice's logical south faces the center band
dict for {index name} $slices {
  set orientation [expr {$index < 4 ? "R0" : "MX"}]
  set y [dict get $geometry slice_y $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "Placed %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}
