# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
