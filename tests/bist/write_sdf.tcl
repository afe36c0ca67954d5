# Delays of both levels for the timed BIST run

puts "write_sdf: reading [llength $::env(SDF_LIBERTY)] liberty files"
suppress_msg 1212
foreach library $::env(SDF_LIBERTY) {
  read_liberty $library
}

# Link the top with its eight slices
puts "write_sdf: linking $::env(SDF_TOP_NETLIST) with $::env(SDF_SLICE_NETLIST)"
read_verilog $::env(SDF_SLICE_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design casper_jpu
for {set slice 0} {$slice < 8} {incr slice} {
  if {![get_property [get_cells u_slice$slice] is_hierarchical]} {
    error "u_slice$slice was not linked to the bank_slice netlist"
  }
}

# Annotate the top first, then each slice copy once
# Reading the top's SPEF clears the slice port nets again, so it must come first.
puts "write_sdf: reading parasitics"
read_spef $::env(SDF_TOP_SPEF)
for {set slice 0} {$slice < 8} {incr slice} {
  read_spef -path u_slice$slice $::env(SDF_SLICE_SPEF)
}

# Constrain the MBIST mode at the slow corner
set ::env(SIGNOFF_MODE) mbist
set ::clock_tree_built 1
source $::env(SDF_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Report the worst setup and hold slack that the delays carry
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

puts "write_sdf: writing $::env(SDF_OUT)"
write_sdf -divider / -digits 4 $::env(SDF_OUT)
puts "write_sdf: done"
