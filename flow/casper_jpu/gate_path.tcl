# Result gate enable path

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(GATE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/trunk_kind.tcl

# Read the parasitics that the flow's repair read at this stage
# The tree step repairs the mirrored trunk with clock wires on M7, the spine on M5.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer [expr {[trunk_kind] eq "mirror" ? "M7" : "M5"}]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# Report the enable path and the design's worst setup at the slow corner
set enable u_reorder_buffer.u_result_gate.u_icg/ENA
set path_end [lindex [find_timing_paths -to [get_pins $enable] -path_delay max -scene slow] 0]
if {$path_end eq ""} {
  error "gate path: no path to $enable"
}
set slack [sta::time_sta_ui [$path_end slack]]
puts [format "gate path: %s, %s, %s, slack %.2f ps" $stage [trunk_kind] $parasitics $slack]
report_checks -to [get_pins $enable] -path_delay max -corner slow -fields {fanout cap} -digits 1
puts [format "gate path: %s worst setup %.2f ps, worst hold %.2f ps at the slow corner" $stage \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
