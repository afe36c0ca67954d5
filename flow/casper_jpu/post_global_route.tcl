# Clock balance and repair on the global router's layers

# The tree step balanced the trunk, the top's registers and ctl_clk on
# placement estimates. Routed, the first run's slice pins spread 80.5 ps and
# ctl_clk reached its registers 74 ps ahead of clk (make top-clocks on
# 6_final), so the balance runs again here on the global route, whose layers
# the detailed route keeps. Each round's new buffers are legalized and routed
# before the next estimate.
source $::env(TOP_FLOW)/clock_balance.tcl
set ::balance_prefix clkgrt_
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_latency [expr {double($::env(TOP_SLICE_LATENCY_PS))}]

set slice_tap_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver clktap_[$inst getName]
    if {[[ord::get_db_block] findInst $driver] eq "NULL"} {
      error "clock balance: no tap driver $driver"
    }
    dict set slice_tap_drivers [$inst getName] $driver
  }
}
if {[dict size $slice_tap_drivers] != 8} {
  error "clock balance: expected eight slices"
}

# End an incremental global route, and route the whole die again if it stops on congestion
# On the release flow's mirrored build the first balance round's incremental
# route rerouted the nets of two tie cells of u_slice0 to pins under the
# die's top edge, and they overflowed by one track in two cells of no
# capacity (GRT-0116). An incremental route has no congestion iterations, so
# the whole die is then routed again as the stage's first route was.
proc end_incremental_route {} {
  if {[catch {global_route -end_incremental} message]} {
    puts "clock balance: the incremental route stopped ($message), so the whole die is routed again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

# Repair slew and capacitance on the mirrored trunk
# That build skips the stock repair at global route (SKIP_INCREMENTAL_REPAIR),
# so the design is repaired here and timed only after the balance below.
source $::env(TOP_FLOW)/trunk_kind.tcl
if {[trunk_kind] eq "mirror"} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  end_incremental_route
}

# Add buffers only
# A buffer removed or resized between incremental global routes left the
# estimator inconsistent (EST-0104) at the next estimate, so overshoots and
# sizing are mended at the tree step alone.
set ::balance_can_remove 0
set ::balance_can_resize 0
set ::balance_estimate {estimate_parasitics -global_routing}
set ::balance_commit {
  detailed_placement
  end_incremental_route
  global_route -start_incremental
}
lassign [crossing_registers] core_crossing control_crossing
set core_pins [register_pins clk]

global_route -start_incremental
balance_slice_pins $slice_tap_drivers $delay_master
balance_top_registers $core_pins $slice_latency $delay_master
balance_control_clock $core_crossing $control_crossing $delay_master
end_incremental_route
estimate_parasitics -global_routing
puts "clock balance: [expr {$::balance_count}] delay buffers added after global route"

# Repair setup and hold against the balanced clocks, then legalize and route
repair_timing_helper
global_route -start_incremental
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_placement -verbose

# Write the guides again, since the stage wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
