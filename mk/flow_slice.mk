# Bank slice physical flow

FLOW_HOME      ?= /opt/orfs/flow
SLICE_CONFIG   := $(CURDIR)/flow/bank_slice/config.mk
SLICE_BUILD    := $(CURDIR)/$(BUILD)/bank_slice
SLICE_RESULTS  := $(SLICE_BUILD)/results/asap7/bank_slice/base
SLICE_THREADS  ?= 8
SLICE_LEFS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and SDF* stays barred until the scan swap puts them in.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	$(if $(SLICE_RTL_DIR),SLICE_RTL_DIR=$(abspath $(SLICE_RTL_DIR)))

SLICE_SYNTH_SOURCES := flow/bank_slice/config.mk
SLICE_FLOORPLAN_SOURCES := flow/bank_slice/netlist.tcl \
	flow/bank_slice/floorplan.tcl flow/bank_slice/pdn.tcl flow/bank_slice/pins.tcl
SLICE_PLACE_SOURCES := flow/bank_slice/scan_stitch.tcl flow/bank_slice/place_repair.tcl
SLICE_CTS_SOURCES := flow/bank_slice/pre_cts.tcl flow/bank_slice/post_cts.tcl

# Start again from the first stage whose own scripts are newer than its result
define slice_restart
	@if [ -f $(SLICE_RESULTS)/$(1) ] && [ -n "$$(find $(2) -newer $(SLICE_RESULTS)/$(1))" ]; then \
		echo "slice: $(2) changed, redoing from $(3)"; \
		$(SLICE_ORFS) clean_$(3); \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-report slice-check \
	slice-early slice-image slice-image-final slice-eco slice-clean

# Synthesize, with scan ports but no scan flops yet
slice-synth:
	$(call slice_restart,1_synth.odb,$(SLICE_SYNTH_SOURCES),synth)
	$(SLICE_ORFS) synth

# Place macros, pins and the power grid, and swap in the scan flops
slice-floorplan: slice-synth
	$(call slice_restart,2_1_floorplan.odb,$(SLICE_FLOORPLAN_SOURCES),floorplan)
	$(SLICE_ORFS) floorplan

# Place globally, stitch the chains, repair and legalize
slice-place: slice-floorplan
	$(call slice_restart,3_1_place_gp_skip_io.odb,$(SLICE_PLACE_SOURCES),place)
	$(SLICE_ORFS) place

# Build the clock tree, hang the macros on it and repair setup and hold
slice-cts: slice-place
	$(call slice_restart,4_1_cts.odb,$(SLICE_CTS_SOURCES),cts)
	$(SLICE_ORFS) cts

# Route globally, repair on the routed estimate, then route in detail
slice-route: slice-cts
	$(SLICE_ORFS) route

# Write the final database, DEF and GDS
slice-final: slice-route
	$(SLICE_ORFS) finish

# Print cells, utilization, slack and the worst paths of the placed slice
slice-report: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bank_slice/report.tcl RUN_LOG_NAME_STEM=slice_report

# Hold the placed slice to its floorplan and scan targets
slice-check: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=slice_check

# Run sign-off's early checks on the placed slice
slice-early: slice-place
	signoff run signoff/bank_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(BUILD)/signoff_early_slice

# Draw the placed slice
slice-image: slice-place
	mkdir -p runs/bank_slice
	echo 'read_db $(SLICE_RESULTS)/3_place.odb; write_def $(SLICE_RESULTS)/3_place.def' | openroad -no_splash -exit
	klayout -zz -r flow/bank_slice/image.py -rd def_file=$(SLICE_RESULTS)/3_place.def \
		-rd out=runs/bank_slice/place.png -rd lefs="$(SLICE_LEFS)"

# Draw the signed-off slice without its power grid
slice-image-final:
	QT_QPA_PLATFORM=offscreen SLICE_IMAGE_ODB=$(CURDIR)/$(call views_files,signoff/bank_slice.toml,odb) \
		SLICE_IMAGE=$(CURDIR)/runs/bank_slice/final.png \
		openroad -gui -exit -no_init -threads 2 flow/bank_slice/route_image.tcl

# Mend the routed slice by a scripted ECO into the eco variant
# The base is built only when it is missing, since ORFS streams its GDS again
# on every finish. The threads are pinned, so that the router gives the same
# layout on every rebuild.
SLICE_ECO_RESULTS := $(SLICE_BUILD)/results/asap7/bank_slice/eco

slice-eco: override SLICE_THREADS = 5
slice-eco:
	@test -f $(SLICE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory slice-final
	$(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/bank_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

slice-clean:
	$(SLICE_ORFS) clean_all
