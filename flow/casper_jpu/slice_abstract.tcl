# Slice abstract, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage $::env(SLICE_STAGE)
set views $::env(SLICE_VIEWS)
file mkdir $views
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the slice's flow constraints without their port drivers.
# write_timing_model counts the clock port's driving cell into every arc, which would make the top
# read hold from the slice about 25 ps better than flat timing does.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# Take parasitics and clock latency from the stage that the abstract stands for
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner, and the LEF with the slow one
write_timing_model -library_name bank_slice_$corner $views/bank_slice_$corner.lib
puts "Wrote $views/bank_slice_$corner.lib from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bank_slice.lef
  puts "Wrote $views/bank_slice.lef"
}
