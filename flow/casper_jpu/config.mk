# Casper-JPU top, ORFS settings

# Design
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = casper_jpu
export DESIGN_NICKNAME = casper_jpu
export PLATFORM = asap7
export TOP_FLOW = $(PROJECT_ROOT)/flow/casper_jpu
export SYNTH_HDL_FRONTEND = slang
TOP_MODULES = casper_jpu stream_skid router request_driver return_merge reorder_buffer retire \
              axil_engine register_file reset_sync clock_gate seq_older
export VERILOG_FILES ?= $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).v)
export SDC_FILE = $(TOP_FLOW)/constraints.sdc

# Hardened slice abstract
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/casper_jpu/abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/bank_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/bank_slice_slow.lib

# Corners
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/bank_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/bank_slice_fast.lib

# Synthesis
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die_area.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_slices.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Place at 0.7, because the center band alone must take most of the top's cells. At 0.5 the
# placer pushed them out across the slices and diverged (GPL-0305).
export PLACE_DENSITY ?= 0.70
export GPL_TIMING_DRIVEN = 1
# Leave routability mode off. The slices fill M1 to M6, so the placer's congestion estimate marks
# about 70% of the tiles as overflowed and inflates cells everywhere.
export GPL_ROUTABILITY_DRIVEN = 0
# Hold the register file, the AXI4-Lite engine and the control reset in the center band. Left
# free, the placer pulled them toward the south ports, and the core-domain command paths crossed
# about 400 um of buffered wire.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/control_region.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/control_release.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
