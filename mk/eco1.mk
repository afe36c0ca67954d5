# ECO 1 on the release 1.2 top: the SURVIVORS register and the timed ctl_clk phase

ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/1/*.patch))

.PHONY: eco1-source

# Copy the frozen sources and apply the ECO's patches to the copy
# A hunk that does not apply exactly stops the build, since fuzz could land
# a change in the wrong place of a file that moved on.
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests doc $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# Synthesize the patched RTL with the frozen settings, as the reference netlist
# Only the Verilog files move to the patched copy. config.mk's own module
# list names them, and every setting and hook stays the frozen flow's.
ECO1_VARIANT := eco1
ECO1_RESULTS  = $(TOP_BUILD)/results/asap7/casper_jpu/$(ECO1_VARIANT)
ECO1_OBJECTS  = $(TOP_BUILD)/objects/asap7/casper_jpu/$(ECO1_VARIANT)
ECO1_LOGS     = $(TOP_BUILD)/logs/asap7/casper_jpu/$(ECO1_VARIANT)
ECO1_THREADS ?= 8
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/casper_jpu/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	NUM_CORES=$(ECO1_THREADS) FLOW_VARIANT=$(ECO1_VARIANT) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: eco1-synth
eco1-synth:
	rm -rf $(ECO1_RESULTS) $(ECO1_OBJECTS) $(ECO1_LOGS) $(TOP_BUILD)/reports/asap7/casper_jpu/$(ECO1_VARIANT)
	$(ECO1_ORFS) VERILOG_FILES="$(foreach module,$(shell sed -n '/^TOP_MODULES/,/[^\\]$$/p' flow/casper_jpu/config.mk | tr -d '\\' | sed 's/^TOP_MODULES *=//'),$(abspath $(ECO1_SRC))/rtl/$(module).v)" synth

# Carry the difference into the routed release 1.2 top
# eco1_patch.py lists the registers that are new or read a new register, and
# the cells of their cones in the reference. Every mode of the start is timed
# with the ECO's constraints, flat too, and eco1_func.tcl buffers the
# endpoints that the phase allowance takes under the hold floor, copies the
# cones into the database, removes what they replace, places, clocks and
# stitches the new cells, and routes every changed net in one pass.
# Every session below gets the ECO's constraints from make's command line,
# and reuses the release ECO's mode and flat timing. ECO 1's hold rounds, if
# any are needed after the route, are numbered from 11, so that their buffers
# (holdbuf_eco11_*) keep clear of the names of the release's rounds 1 to 3.
ECO1_START  ?= $(TOP_BUILD)/results/asap7/casper_jpu/eco
ECO1_RECORD  = $(ECO1_OBJECTS)/record
ECO1_SDC    := flow/casper_jpu/eco1_constraints.sdc
ECO1_FIRST_ROUND := 11
# Two flat sessions at a time, so that the ECO can run beside the release's own sign-off
ECO1_FLAT_JOBS ?= 2
# Cell functions for the netlist comparison, from the slow corner's views of every Vt
ECO1_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO OA SIMPLE INVBUF,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib*)))
ECO1_WITH_SDC = TOP_SDC=$(CURDIR)/$(ECO1_SDC) FLAT_SDC=$(ECO1_SDC)
eco1_tables = $(foreach mode,$(TOP_ECO_MODES),$(foreach corner,slow fast,$(abspath $(ECO1_OBJECTS))/eco_$(1)_$(mode)_$(corner).tsv)) \
	$(foreach mode,$(TOP_ECO_FLAT_MODES),$(foreach corner,slow fast,$(abspath $(ECO1_OBJECTS))/eco_$(1)_flat_$(mode)_$(corner).tsv))

.PHONY: eco1-func eco1-func-steps eco1-setup eco1-setup-steps eco1-repair eco1-repair-steps eco1-final
eco1-func:
	$(MAKE) --no-print-directory eco1-func-steps $(ECO1_WITH_SDC)

eco1-repair:
	$(MAKE) --no-print-directory eco1-repair-steps $(ECO1_WITH_SDC)

eco1-func-steps eco1-repair-steps: override TOP_VARIANT = $(ECO1_VARIANT)
eco1-func-steps eco1-repair-steps: override TOP_ECO_VARIANT = $(ECO1_VARIANT)
eco1-func-steps eco1-repair-steps: override TOP_THREADS = $(ECO1_THREADS)
eco1-func-steps eco1-repair-steps: override TOP_ECO_FLAT_JOBS = $(ECO1_FLAT_JOBS)

eco1-func-steps:
	test "$(TOP_SDC)" = "$(CURDIR)/$(ECO1_SDC)" -a "$(FLAT_SDC)" = "$(ECO1_SDC)"
	rm -rf $(ECO1_RECORD) $(ECO1_RESULTS)/6_* $(ECO1_OBJECTS)/6_0_eco* $(ECO1_OBJECTS)/eco_*.tsv $(TOP_ECO_FLAT_DIR) \
		$(ECO1_LOGS)/6_0_eco*
	mkdir -p $(ECO1_RECORD)
	python3 flow/casper_jpu/eco1_patch.py --reference $(ECO1_RESULTS)/1_2_yosys.v --database $(ECO1_START)/6_final.v \
		--macro-lef $(TOP_SLICE_VIEWS)/bank_slice.lef $(addprefix --liberty ,$(ECO1_LIBERTY)) \
		--edits $(ECO1_RECORD)/edits.tcl --summary $(ECO1_RECORD)/summary.json
	$(call top_eco_modes,start,$(ECO1_START)/6_final.odb,$(ECO1_START)/6_final.spef)
	$(call top_eco_flat,start,$(ECO1_START)/6_final.v,$(ECO1_START)/6_final.spef)
	$(ECO1_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" ECO1_START_DIR=$(abspath $(ECO1_START)) \
		ECO1_EDITS=$(abspath $(ECO1_RECORD))/edits.tcl ECO1_RECORD=$(abspath $(ECO1_RECORD)) \
		ECO1_HOLD_TABLES="$(call eco1_tables,start)" TOP_ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
		TOP_ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco1_func.tcl RUN_LOG_NAME_STEM=6_0_eco1_func run

# Repair setup of the new logic on the routed result, and route its changes
# The synthesized cones come in at the sizes that synthesis chose without
# wires, so the new logic is sized again on the extraction, with every
# frozen cell and net held.
eco1-setup:
	$(MAKE) --no-print-directory eco1-setup-steps $(ECO1_WITH_SDC)

eco1-setup-steps: override TOP_VARIANT = $(ECO1_VARIANT)
eco1-setup-steps:
	test "$(TOP_SDC)" = "$(CURDIR)/$(ECO1_SDC)"
	$(ECO1_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" ECO1_RECORD=$(abspath $(ECO1_RECORD)) \
		RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco1_setup.tcl RUN_LOG_NAME_STEM=6_0_eco1_setup run

# Time every mode of the routed result, and mend hold by rounds only where it misses
# With no miss, the tables of the result stand as both stages of the mode table.
eco1-repair-steps:
	test "$(TOP_SDC)" = "$(CURDIR)/$(ECO1_SDC)" -a "$(FLAT_SDC)" = "$(ECO1_SDC)"
	rm -rf $(ECO1_OBJECTS)/eco_before_*.tsv $(ECO1_OBJECTS)/eco_after_*.tsv $(ECO1_OBJECTS)/eco_round*.tsv \
		$(ECO1_OBJECTS)/6_0_eco_hold*.spef $(ECO1_LOGS)/6_0_eco_modes*.log $(TOP_ECO_FLAT_DIR)/before $(TOP_ECO_FLAT_DIR)/after
	$(call top_eco_modes,before,$(ECO1_RESULTS)/6_1_fill.odb,$(ECO1_OBJECTS)/6_0_eco1_setup.spef)
	$(call top_eco_flat,before,$(ECO1_RESULTS)/6_1_fill.v,$(ECO1_OBJECTS)/6_0_eco1_setup.spef)
	for table in $(ECO1_OBJECTS)/eco_before_*.tsv; do cp $$table $${table/eco_before_/eco_after_}; done
	if python3 flow/casper_jpu/eco_modes_table.py $(ECO1_OBJECTS) --hold-floor $(TOP_ECO_HOLD_FLOOR) \
		--hold-target $(TOP_ECO_HOLD_TARGET) > $(ECO1_LOGS)/6_0_eco_modes_route.log; then \
		echo "eco1: the routed result meets every floor, no hold round"; \
	else \
		tail -n 1 $(ECO1_LOGS)/6_0_eco_modes_route.log; \
		rm -f $(ECO1_OBJECTS)/eco_after_*.tsv; \
		$(call top_eco_hold_rounds,$(abspath $(ECO1_OBJECTS))/6_0_eco1_setup.spef,$(ECO1_FIRST_ROUND)); \
	fi
	set -o pipefail; python3 flow/casper_jpu/eco_modes_table.py $(ECO1_OBJECTS) \
		--hold-floor $(TOP_ECO_HOLD_FLOOR) --hold-target $(TOP_ECO_HOLD_TARGET) | tee $(ECO1_LOGS)/6_0_eco_modes.log

# Finish the ECO's top as the release's ECO finishes its own
eco1-final:
	cp $(ECO1_START)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" do-6_report do-gds

# Write the frozen table from the start and the result, and check the committed one
.PHONY: eco1-frozen eco1-frozen-check
ECO1_FROZEN = python3 flow/casper_jpu/eco1_frozen.py --start $(ECO1_START)/6_final.def \
	--start-odb $(ECO1_START)/6_final.odb --final $(ECO1_RESULTS)/6_final.def

eco1-frozen:
	$(ECO1_FROZEN) --out signoff/casper_jpu_eco1_frozen.toml

eco1-frozen-check:
	$(ECO1_FROZEN) --out $(ECO1_OBJECTS)/casper_jpu_eco1_frozen.toml
	diff signoff/casper_jpu_eco1_frozen.toml $(ECO1_OBJECTS)/casper_jpu_eco1_frozen.toml
	@echo "eco1: the committed frozen table equals the rebuilt one"

# Build ECO 1 from the release 1.2 top, from the patched copy to GDS
.PHONY: eco1
eco1:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-func
	$(MAKE) --no-print-directory eco1-setup
	$(MAKE) --no-print-directory eco1-repair
	$(MAKE) --no-print-directory eco1-final
	$(MAKE) --no-print-directory eco1-frozen-check

# Sign off the ECO's top and run its own checks
# Each check is the release's own target, pointed at the ECO's database,
# sign-off run, constraints and views. The slice's views are the release's.
ECO1_SIGNOFF         ?= $(BUILD)/signoff_top_eco1
ECO1_SIGNOFF_THREADS ?= 12
ECO1_VIEWS_DIR       := $(BUILD)/views_eco1
ECO1_MBIST           := $(BUILD)/signoff_top_eco1_mbist
ECO1_FINAL_ODB        = $(ECO1_RESULTS)/6_final.odb

.PHONY: eco1-signoff eco1-clocks eco1-ir eco1-views eco1-scan eco1-check-final
eco1-signoff:
	signoff run signoff/casper_jpu_eco1.toml -j $(ECO1_SIGNOFF_THREADS) --out $(ECO1_SIGNOFF)

eco1-clocks:
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=$(ECO1_VARIANT)

eco1-ir:
	$(MAKE) --no-print-directory ir-mbist-top IR_TOP_MBIST_CONFIG=signoff/casper_jpu_eco1_mbist.toml IR_TOP_MBIST=$(ECO1_MBIST)
	$(MAKE) --no-print-directory ir-split IR_TOP=$(ECO1_SIGNOFF) IR_TOP_MBIST=$(ECO1_MBIST)

eco1-views:
	rm -rf $(ECO1_VIEWS_DIR)
	mkdir -p $(ECO1_VIEWS_DIR)
	cp -r $(VIEWS_DIR)/bank_slice $(ECO1_VIEWS_DIR)/bank_slice
	$(MAKE) --no-print-directory views-top VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_TOP_CONFIG=signoff/casper_jpu_eco1.toml \
		VIEWS_TOP_SIGNOFF=$(ECO1_SIGNOFF) VIEWS_TOP_CONSTRAINTS=$(ECO1_SDC)

eco1-scan:
	$(MAKE) --no-print-directory dft-scan-top DFT_DIR=$(BUILD)/dft_eco1 DFT_TOP_ODB=$(ECO1_FINAL_ODB) \
		DFT_TOP_MAP=$(ECO1_VIEWS_DIR)/casper_jpu/casper_jpu_scan_chains.tsv

eco1-check-final:
	$(MAKE) --no-print-directory top-check-final TOP_FINAL_ODB=$(ECO1_FINAL_ODB)

# Draw the ECO's new cells on its routed top
.PHONY: eco1-image
eco1-image:
	QT_QPA_PLATFORM=offscreen ECO1_IMAGE_ODB=$(CURDIR)/$(ECO1_FINAL_ODB) ECO1_IMAGE_ADDED=$(CURDIR)/$(ECO1_RECORD)/added.txt \
		ECO1_IMAGE=$(CURDIR)/runs/casper_jpu/eco_func_1.png openroad -gui -exit -no_init -threads 2 flow/casper_jpu/eco1_image.tcl
