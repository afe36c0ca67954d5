# Top pin placement

source $::env(TOP_FLOW)/geometry.tcl
set geometry [top_geometry]
set die_height [dict get $geometry die_height]
set die_width [dict get $geometry die_width]
set band_low [dict get $geometry band_low]
set band_high [dict get $geometry band_high]

# Fix the core clock in the middle of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2.0}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary

# Keep the other pins 0.5 um clear of clk on either side
# The pin placer does not count clk, which stands off its slots, and in the
# first route two in_tdata pins beside it broke M4 spacing.
set clk_gap [format "left:%.3f-%.3f" [expr {$die_height / 2.0 - 0.5}] [expr {$die_height / 2.0 + 0.5}]]
if {[info exists ::env(PLACE_PINS_ARGS)]} {
  append ::env(PLACE_PINS_ARGS) " -exclude $clk_gap"
} else {
  set ::env(PLACE_PINS_ARGS) "-exclude $clk_gap"
}

# Keep the stream pins beside the center band, inside the central third of the long edges.
# Only the band and the channels have horizontal tracks at the top, since the slices fill M1 to M6.
set west_names {}
foreach port [get_ports {in_* ld_*}] {
  lappend west_names [get_name $port]
}
set east_names {}
foreach port [get_ports out_*] {
  lappend east_names [get_name $port]
}
set_io_pin_constraint -pin_names $west_names -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_names -region [format "right:%.3f-%.3f" $band_low $band_high]

# Put control, reset and test pins on the south edge
set south_names {}
foreach port [get_ports {ctl_clk rst_n ctl_rst_n csr_* scan_* test_mode}] {
  lappend south_names [get_name $port]
}
set_io_pin_constraint -pin_names $south_names -region [format "bottom:0-%.3f" $die_width]
puts "Pins: [llength $west_names] west, [llength $east_names] east, [llength $south_names] south, clk at west center"
