# Placed top timing in func mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_FLOW)/constraints.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# List the worst endpoints with their start and logic depth
set lines {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set start [get_full_name [lindex $pins 0]]
  foreach pin $pins {
    if {[$pin is_top_level_port] ? [get_full_name $pin] ni {clk ctl_clk}
        : [regexp {^(SDF|DFF|bank_slice)} [get_name [[$pin instance] cell]]]} {
      set start [get_full_name $pin]
      break
    }
  }
  set levels 0
  set buffers 0
  foreach pin $pins {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set cell [get_name [[$pin instance] cell]]
    if {[regexp {^(SDF|DFF|ICG|bank_slice)} $cell]} {
      continue
    }
    incr levels
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      incr buffers
    }
  }
  lappend lines [format "%8.1f %6d %7d %s %s" [sta::time_sta_ui [$path_end slack]] $levels $buffers \
    $start [get_full_name [$path_end pin]]]
}
set report [open $::env(REPORTS_DIR)/worst_paths_func_slow.txt w]
puts $report "slack_ps levels buffers_inverters startpoint endpoint"
puts $report [join [lsort -real -index 0 $lines] \n]
close $report
puts "Wrote $::env(REPORTS_DIR)/worst_paths_func_slow.txt"

# Count cells by kind
set cells 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
puts [format "cells %d, scan flops %d, cell area %.1f um2" $cells $flops $area]
