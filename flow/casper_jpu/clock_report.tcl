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
source $::env(TOP_FLOW)/trunk_kind.tcl
set mirror_trunk [expr {[trunk_kind] eq "mirror"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} elseif {$mirror_trunk && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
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

# Read the mirrored trunk's slice pins with clock wires on M7 on a placement estimate
# That trunk runs on M4 and M7, and the M5 estimate of the register trees
# gives its vertical stages half again their resistance. The tree step
# balanced the slice pins on the same M7 estimate.
set slice_layer_m7 [expr {$mirror_trunk && [string match "placement estimate*" $parasitics]}]
if {$slice_layer_m7} {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
  puts "clock report: slice pins read with clock wires on M7"
}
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
if {$slice_layer_m7} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Find the registers where clk and ctl_clk meet
proc crossing_pins {from to} {
  set pins {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 5000 -endpoint_path_count 1] {
    if {![regexp {/(SI|SE)$} [get_full_name [$path_end pin]]]} {
      dict set pins [get_full_name [[$path_end pin] instance]] 1
    }
  }
  set clock_pins {}
  foreach cell [dict keys $pins] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] == 1} {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}
set core_crossing [crossing_pins ctl_clk clk]
set control_crossing [crossing_pins clk ctl_clk]
if {[llength $core_crossing] == 0 || [llength $control_crossing] == 0} {
  error "clock report: no crossing registers"
}
lassign [arrival_range $core_crossing] - core_crossing_mean -
lassign [arrival_range $control_crossing] - control_crossing_mean -
set control_offset [expr {$control_crossing_mean - $core_crossing_mean}]
puts [format "%s: crossing registers %d clk, %d ctl_clk, ctl_clk after clk by %.1f ps (means)" \
  $corner [llength $core_crossing] [llength $control_crossing] $control_offset]

# Find the registers behind the data ports and their largest distance from the mean
set data_inputs [get_ports -filter "direction == input" {in_* ld_* out_* csr_*}]
set data_outputs [get_ports -filter "direction == output" {in_* ld_* out_* csr_*}]
set port_cells {}
foreach path_end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to $data_outputs -group_path_count 100000 -endpoint_path_count 64 \
    -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_cells [get_full_name [$start instance]] 1
  }
}
set port_skew {}
foreach clock {clk ctl_clk} clock_pins [list $core $control] {
  set names {}
  foreach pin $clock_pins {
    dict set names [get_full_name [$pin instance]] $pin
  }
  set port_pins {}
  foreach cell [dict keys $port_cells] {
    if {[dict exists $names $cell]} {
      lappend port_pins [dict get $names $cell]
    }
  }
  if {[llength $port_pins] == 0} {
    error "clock report: no $clock port registers"
  }
  lassign [arrival_range $port_pins] low mean high
  set skew [expr {max($high - $mean, $mean - $low)}]
  dict set port_skew $clock $skew
  puts [format "%s: %s port registers %d, at most %.1f ps from their mean of %.1f ps" \
    $corner $clock [llength $port_pins] $skew $mean]
}

# Hold the figures to their bounds
set spread [expr {$slice_max - $slice_min}]
set checks [list \
  [list "slice pin spread" $spread $::env(TOP_CLOCK_SPREAD_PS)] \
  [list "ctl_clk offset at the crossing registers" [expr {abs($control_offset)}] $::env(TOP_CONTROL_OFFSET_PS)] \
  [list "clk port register skew" [dict get $port_skew clk] $::env(TOP_PORT_SKEW_PS)] \
  [list "ctl_clk port register skew" [dict get $port_skew ctl_clk] $::env(TOP_PORT_SKEW_PS)]]
set missed 0
foreach check $checks {
  lassign $check name value bound
  set verdict [expr {$value <= $bound ? "met" : "MISSED"}]
  if {$value > $bound} {
    incr missed
  }
  puts [format "%s: %s %.1f ps, bound %.1f ps, %s" $corner $name $value $bound $verdict]
}
if {$missed > 0} {
  puts "clock report: FAIL, $missed bounds missed at the $corner corner"
  exit 1
}
puts "clock report: PASS at the $corner corner"
