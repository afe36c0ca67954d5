# Top clock arrivals, skew and insertion delay

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLOCK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  # Estimate clock wires on M5, as the tree builder did
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
set_propagated_clock [all_clocks]

# Read the slice's internal clock path from its views
proc slice_tree_path {corner} {
  set text [read [open $::env(SLICE_VIEWS)/bank_slice_$corner.lib]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock report: no $kind in bank_slice_$corner.lib"
    }
    lappend found $value
  }
  return $found
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# Report the corner of this session
# One corner is loaded a session, because arrivals read back as the worst of
# all corners loaded.
set corner $::env(CORNERS)
puts "clock report: $stage, $corner corner, $parasitics"
set core [register_pins clk]
set control [register_pins ctl_clk]
set slices [get_pins u_slice*/clk]
if {[llength $core] == 0 || [llength $control] == 0 || [llength $slices] != 8} {
  error "clock report: registers or slice pins missing"
}
lassign [arrival_range $core] core_min core_mean core_max
lassign [arrival_range $control] control_min control_mean control_max
lassign [arrival_range $slices] slice_min slice_mean slice_max
lassign [slice_tree_path $corner] inside_min inside_max
puts [format "%s: clk registers      %4d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
  $corner [llength $core] $core_min $core_max $core_mean [expr {$core_max - $core_min}]]
puts [format "%s: ctl_clk registers  %4d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
  $corner [llength $control] $control_min $control_max $control_mean [expr {$control_max - $control_min}]]
puts [format "%s: slice clock pins      8  insertion %6.1f to %6.1f ps, spread %5.1f ps" \
  $corner $slice_min $slice_max [expr {$slice_max - $slice_min}]]
puts [format "%s: slice registers (pins plus %.1f to %.1f ps inside)  %6.1f to %6.1f ps" \
  $corner $inside_min $inside_max [expr {$slice_min + $inside_min}] [expr {$slice_max + $inside_max}]]
puts [format "%s: top registers after slice pins by %.1f ps (mean), slice registers after top registers by %.1f to %.1f ps" \
  $corner [expr {$core_mean - $slice_mean}] [expr {$slice_min + $inside_min - $core_mean}] [expr {$slice_max + $inside_max - $core_mean}]]
puts [format "%s: ctl_clk registers after clk registers by %.1f ps (means)" $corner [expr {$control_mean - $core_mean}]]
foreach pin $slices {
  puts [format "%s: %s insertion %6.1f ps" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
