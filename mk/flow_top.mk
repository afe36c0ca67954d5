# Top flow: casper_jpu with eight hardened bank_slice copies

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := $(BUILD)/casper_jpu
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_VARIANT)
TOP_THREADS ?= 6
TOP_SLICE_VIEWS ?= $(TOP_BUILD)/abstract
TOP_SLICE_BUILD ?= $(BUILD)/bank_slice
TOP_SLICE_STAGE ?= 3_place
TOP_SLICE_VARIANT ?= base

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/casper_jpu/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=$(TOP_VARIANT) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_OPENROAD = PROJECT_ROOT=$(CURDIR) TOP_RESULTS=$(CURDIR)/$(TOP_RESULTS) \
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-check top-timing top-bumps top-image top-clean top-abstract

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-check:
	$(TOP_OPENROAD) flow/casper_jpu/check_floorplan.tcl

top-timing:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run

top-bumps:
	$(TOP_OPENROAD) flow/casper_jpu/bump_sources.tcl

# Write the slice abstract from the slice's own build, one corner a session.
# With several corners loaded, the fast view would get the slow clock-to-output.
top-abstract:
	for corner in slow fast typ; do \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/bank_slice/config.mk \
			WORK_HOME=$(CURDIR)/$(TOP_SLICE_BUILD) LOG_DIR=$(CURDIR)/$(TOP_BUILD)/abstract_logs \
			OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/abstract_logs REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/abstract_logs \
			NUM_CORES=$(TOP_THREADS) CORNERS=$$corner SLICE_STAGE=$(TOP_SLICE_STAGE) FLOW_VARIANT=$(TOP_SLICE_VARIANT) \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
			SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/slice_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects

top-image:
	$(TOP_OPENROAD) flow/casper_jpu/layout_image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(CURDIR)/$(TOP_RESULTS) \
		SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) TOP_IMAGE=$(CURDIR)/runs/casper_jpu/placed.png \
		klayout -b -r flow/casper_jpu/layout_image.py

.PHONY: top-cts top-route top-final top-clocks top-image-final

# Build the top's trees, hang the slices on their trunk and repair
top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Report the top's clock arrivals, one corner a session, and fail on a missed bound
# The bounds are derived in doc/plan.rst (Budgets). SLVT is read too, since the
# ECO's clock trim swaps tap drivers and delay buffers to it.
TOP_CLOCK_STAGE ?= 4_cts
TOP_CLOCK_SPREAD_PS ?= 20
TOP_CONTROL_OFFSET_PS ?= 25
TOP_PORT_SKEW_PS ?= 50
top-clocks:
	set -o pipefail; for corner in slow fast; do \
		$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" CORNERS=$$corner CLOCK_STAGE=$(TOP_CLOCK_STAGE) \
			TOP_CLOCK_SPREAD_PS=$(TOP_CLOCK_SPREAD_PS) \
			TOP_CONTROL_OFFSET_PS=$(TOP_CONTROL_OFFSET_PS) TOP_PORT_SKEW_PS=$(TOP_PORT_SKEW_PS) \
			RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$$corner run \
			| grep -E "^(clock report|slow|fast)" || failed=1; \
	done; exit $${failed:-0}

# Draw the signed-off top without its power grid, whole and around the center band
top-image-final:
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(CURDIR)/$(call views_files,signoff/casper_jpu.toml,odb) \
		TOP_IMAGE=$(CURDIR)/runs/casper_jpu/final.png TOP_IMAGE_CENTER=$(CURDIR)/runs/casper_jpu/final_center.png \
		openroad -gui -exit -no_init -threads 2 flow/casper_jpu/route_image.tcl

# Mend a routed top by a scripted ECO into the eco variant
# The base must be routed first (make top-final TOP_VARIANT=...), and it is not
# rebuilt here. The threads are pinned, so that the router gives the same
# layout on every rebuild, and SLVT is added to the kit's Vt list for the swaps.
TOP_ECO_BASE ?= base
TOP_ECO_THREADS ?= 8
TOP_ECO_SETUP_MARGIN ?= 30
TOP_ECO_REROUTE ?= 0
TOP_ECO_VT = LVT RVT SLVT
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_VARIANT)

.PHONY: top-eco
top-eco: override TOP_VARIANT = $(TOP_ECO_VARIANT)
top-eco: override TOP_THREADS = $(TOP_ECO_THREADS)
top-eco:
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.* $(TOP_ECO_RESULTS)/6_final.*
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" TOP_ECO_BASE=$(TOP_ECO_BASE) \
		TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_REROUTE=$(TOP_ECO_REROUTE) \
		RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	cp $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_BASE)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" do-6_report do-gds
