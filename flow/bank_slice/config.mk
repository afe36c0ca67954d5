# Bank slice flow settings

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT   := $(abspath $(SLICE_FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = bank_slice
export DESIGN_NICKNAME = bank_slice

# Sources, in the order of the design description
SLICE_RTL_DIR ?= $(PROJECT_ROOT)/rtl
SLICE_RTL_NAMES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(PROJECT_ROOT)/designs/bank_slice.json)
export VERILOG_FILES = $(addprefix $(SLICE_RTL_DIR)/,$(notdir $(SLICE_RTL_NAMES)))
export SDC_FILE      = $(SLICE_FLOW_DIR)/constraints.sdc
export SLICE_SDC     = $(SLICE_FLOW_DIR)/constraints.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Both corners are repaired. The macro's one typical view serves both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Modules under 1,000 gate equivalents are flattened, so that ABC merges the
# age compares with the return stage's selection (60 ps on the ret_in paths).
# The BIST controller keeps its boundary, which keeps the bist_select net
# that the mbist mode holds. Adders go through ABC instead of the stock
# full-adder cells, which are slow on ASAP7.
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_HIER_SEPARATOR    = /
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_KEEP_MODULES      = bist_controller
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Floorplan
# The outline comes from the first placement with scan flops, so that the
# routed slice lands at 53% with 10 to 20% growth of its cells, and the height
# follows the width (0.75 x width - 8.4 um) to keep the top at 6:1.
SLICE_WIDTH  ?= 159.62
SLICE_HEIGHT ?= 111.24
export SLICE_WIDTH SLICE_HEIGHT
export DIE_AREA              = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)

# Keep one row clear along the north and south edges, so that the edge rails
# keep their vias and the pins stand clear of the cell rows.
SLICE_ROW_MARGIN ?= 0.27
export CORE_AREA             = 0 $(SLICE_ROW_MARGIN) $(SLICE_WIDTH) \
                               $(shell awk 'BEGIN {print $(SLICE_HEIGHT) - $(SLICE_ROW_MARGIN)}')

# Halos: 20 sites (1.08 um) on both long edges of each macro, two rows on the others
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export PRE_FLOORPLAN_TCL     = $(SLICE_FLOW_DIR)/netlist.tcl
export MACRO_PLACEMENT_TCL   = $(SLICE_FLOW_DIR)/floorplan.tcl
export PDN_TCL               = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(SLICE_FLOW_DIR)/pins.tcl
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY         = 0.50
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(SLICE_FLOW_DIR)/place_repair.tcl

# Clock tree and repair
# Hold inside a block reads 4 to 6 ps worse in flat timing, so the block
# keeps 10 ps.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Keep every buffer through setup repair
# The flow times scan_en at 1 GHz, and at global route the repair took two
# buffers out of its tree, leaving one driver with 194 scan enable pins and
# 0.75 ns of slew after routing.
export SKIP_BUFFER_REMOVAL    = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/post_cts.tcl
