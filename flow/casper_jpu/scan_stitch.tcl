# Scan chain stitching

source $::env(TOP_FLOW)/scan_trace.tcl
set block [ord::get_db_block]

# Sort the scan flops by the clock port behind them
set control_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    ctl_clk {lappend control_flops $inst}
    clk {lappend core_flops $inst}
    default {utl::error FLW 904 "[$inst getName] is clocked from '$clock', not clk or ctl_clk"}
  }
}

# Cut the clk flops into seven strips by x, one chain each
set core_chains 7
set keyed {}
foreach flop $core_flops {
  lappend keyed [list [lindex [$flop getLocation] 0] $flop]
}
set by_x {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend by_x [lindex $entry 1]
}
set strip_size [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
  dict set chains [expr {16 + $chain}] [snake_order $strip]
}
dict set chains 23 [snake_order $control_flops]

# Stitch each chain from its scan_in port to its scan_out port
dict for {index flops} $chains {
  set flops [keep_synchronizer_inside $flops]
  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  drive_port "scan_out\[$index\]" $net
  puts [format "Chain %2d: %4d flops" $index [llength $flops]]
}

# Confirm that every slice chain enters and leaves on its own ports
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_slice"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> slice
  for {set chain 0} {$chain < 2} {incr chain} {
    set index [expr {2 * $slice + $chain}]
    set in_port [source_port [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    set out_ports [sink_ports [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    if {$in_port ne "scan_in\[$index\]" || $out_ports ne [list "scan_out\[$index\]"]} {
      utl::error FLW 905 "[$inst getName] chain $chain runs from '$in_port' to '$out_ports', not port $index"
    }
  }
}
puts "Scan stitch: [dict size $chains] top chains, [llength $core_flops] clk and [llength $control_flops] ctl_clk flops"
