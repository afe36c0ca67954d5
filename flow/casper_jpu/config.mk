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
SLICE_GDS ?= $(PROJECT_ROOT)/build/bank_slice/results/asap7/bank_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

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
# Stop the rows 1.08 um from the slices' north and south edges, outside the power straps'
# 0.8 um halo there (pdn.tcl), so that the rails nearest a slice keep their vias.
export MACRO_ROWS_HALO_Y = 1.08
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

# Clock tree and repair
# The builder makes the trees of the top's registers, and the slices hang on a
# trunk of their own (post_cts.tcl). The top's registers are clocked after the
# slices' pins by the slices' mean arrival at their port registers (255 ps at
# the slow corner in the slice's sign-off run), because the slices' port
# budgets count from there. Clocked together with the pins, the slices' inputs
# missed hold by 140 ps against hold arcs of up to 144 ps.
export TOP_SDC                = $(TOP_FLOW)/constraints.sdc
export TOP_SLICE_LATENCY_PS  ?= 255
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The first route lost 11 ps of setup and broke the 0.32 ns slew limit on three pins
# between the global route's repair and extraction, so both are repaired with margin.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export SKIP_BUFFER_REMOVAL    = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl

# Slice clock trunk
# mirror meets the clock bounds on the ECO database (runs/casper_jpu/trunk_2.rst),
# and spine is the trunk of releases 1.0 and 1.1.
export TOP_TRUNK ?= mirror
ifeq ($(filter spine mirror,$(TOP_TRUNK)),)
$(error TOP_TRUNK must be spine or mirror, not "$(TOP_TRUNK)")
endif

# Routing
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/post_global_route.tcl
# Repair the mirrored trunk after the clock balance of the global-route hook,
# not before it. The stock repair timed its routed trunk against registers
# balanced on placement estimates, with the slice pins late, and kept
# inserting hold buffers at the slices' request inputs (1,381 in its first
# trial).
ifeq ($(TOP_TRUNK),mirror)
export SKIP_INCREMENTAL_REPAIR = 1
endif
export PRE_DETAIL_ROUTE_TCL   = $(TOP_FLOW)/pre_detail_route.tcl
# Stop detailed routing after twelve iterations. The first full run fell from
# 15,360 markers to 70 by the eighth, then spent 14 minutes on each further
# iteration without clearing them (M5 spacing beside the slice pins).
export DETAILED_ROUTE_END_ITERATION ?= 12
