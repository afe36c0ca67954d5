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

# Run the tree step and global routing alone, on the placement in the build
# The do- targets skip make's date checks, so a placement copied from another
# build is taken as it is, even where the checkout's sources are newer.
.PHONY: top-grt
top-grt:
	$(TOP_ORFS) do-cts do-5_1_grt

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

# Report the slice clock trunk's wires per layer, vias, detours and neighbours
# A routed stage is read from its wires and its SPEF, a globally routed one
# from its guides. TOP_TRUNK_ODB and TOP_TRUNK_SPEF name another database.
TOP_TRUNK_STAGE ?= 5_1_grt
TOP_TRUNK_ODB ?= $(TOP_RESULTS)/$(TOP_TRUNK_STAGE).odb
TOP_TRUNK_SPEF ?= $(TOP_RESULTS)/$(TOP_TRUNK_STAGE).spef
.PHONY: top-trunk
top-trunk:
	set -o pipefail; TRUNK_ODB=$(abspath $(TOP_TRUNK_ODB)) TRUNK_SPEF=$(abspath $(TOP_TRUNK_SPEF)) \
		openroad -exit -no_init -threads $(TOP_THREADS) flow/casper_jpu/trunk_report.tcl \
		| grep -E "^(trunk|net|clk)"

# Report the path into the result clock gate's enable on one stage
GATE_STAGE ?= 4_cts
.PHONY: top-gate-path
top-gate-path:
	set -o pipefail; $(TOP_ORFS) CORNERS=slow GATE_STAGE=$(GATE_STAGE) \
		RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/gate_path.tcl RUN_LOG_NAME_STEM=gate_path_$(GATE_STAGE) run \
		| sed -n '/^gate path:/p; /^Startpoint/,/slack/p'

# Draw the signed-off top without its power grid, whole and around the center band
top-image-final:
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(CURDIR)/$(call views_files,signoff/casper_jpu.toml,odb) \
		TOP_IMAGE=$(CURDIR)/runs/casper_jpu/final.png TOP_IMAGE_CENTER=$(CURDIR)/runs/casper_jpu/final_center.png \
		openroad -gui -exit -no_init -threads 2 flow/casper_jpu/route_image.tcl

# Mend a routed top by a scripted ECO into the eco variant
# The base must be routed first (make top-final TOP_VARIANT=...), and it is not
# rebuilt here. The threads are pinned, so that the router gives the same
# layout on every rebuild, and SLVT is added to the kit's Vt list for the swaps.
# The Vt swaps read the functional mode only, so every sign-off mode is then
# timed at both corners, the endpoints under the hold floor get delay buffers
# up to the hold target and an incremental route, and every mode is timed
# again on the extraction. The reroute moves arrivals by a picosecond or two
# at endpoints that it did not touch, so while an endpoint stands under the
# floor after a round, another round starts from that round's tables, up to
# TOP_ECO_HOLD_ROUNDS.
# Both levels are also timed flat (TOP_ECO_FLAT_MODES at both corners) on the
# base, ahead of the hold stage and after each round, with the slice from its
# sign-off. The slice views carry one arc for each output, which hides the
# slice's early registers from hold at the top, and read flat the port
# budgets refer to the mean of every register, the slices' included. The Vt
# swaps then also speed up the endpoints that are thin flat
# (TOP_ECO_FLAT_SETUP_MARGIN), the hold stage takes the flat tables with the
# top's own, and the mode table judges both.
TOP_ECO_BASE ?= base
TOP_ECO_THREADS ?= 8
TOP_ECO_SETUP_MARGIN ?= 30
TOP_ECO_FLAT_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_TARGET ?= 10
TOP_ECO_HOLD_FLOOR ?= 3
TOP_ECO_HOLD_ROUNDS ?= 3
TOP_ECO_REROUTE ?= 0
TOP_ECO_VT = LVT RVT SLVT
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_VARIANT)
TOP_ECO_OBJECTS = $(TOP_BUILD)/objects/asap7/casper_jpu/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS = $(TOP_BUILD)/logs/asap7/casper_jpu/$(TOP_ECO_VARIANT)
TOP_ECO_MODES = func mbist shift capture
TOP_ECO_FLAT_MODES = func shift
TOP_ECO_FLAT_DIR = $(TOP_ECO_OBJECTS)/flat
# Flat sessions side by side, about 10 GB each
TOP_ECO_FLAT_JOBS ?= 4
TOP_ECO_BASE_RESULTS = $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_BASE)

# Time both levels flat in the flat modes at both corners: stage, top netlist, top parasitics
# The slice comes from its sign-off (mk/flat.mk), as in make flat-timing. Each
# run writes the stage's table of the top's endpoints (flow/flat_timing.tcl).
define top_eco_flat
	$(MAKE) --no-print-directory flat-libs FLAT_DIR=$(abspath $(TOP_ECO_FLAT_DIR))/$(1) && \
	printf '%s\n' $(foreach mode,$(TOP_ECO_FLAT_MODES),$(mode)_slow $(mode)_fast) | \
	xargs -P $(TOP_ECO_FLAT_JOBS) -I {} $(MAKE) --no-print-directory flat-run FLAT_RUN={} FLAT_DIR=$(abspath $(TOP_ECO_FLAT_DIR))/$(1) \
		FLAT_TOP_NETLIST=$(abspath $(2)) FLAT_TOP_SPEF_slow=$(abspath $(3)) FLAT_TOP_SPEF_fast=$(abspath $(3)) \
		FLAT_TABLE=$(abspath $(TOP_ECO_OBJECTS))/eco_$(1)_flat_{}.tsv
endef
top_eco_flat_tables = $(foreach mode,$(TOP_ECO_FLAT_MODES),$(foreach corner,slow fast,$(abspath $(TOP_ECO_OBJECTS))/eco_$(1)_flat_$(mode)_$(corner).tsv))

# Time every mode at one corner in sessions side by side: stage, database, parasitics
define top_eco_modes
	for corner in slow fast; do \
		pids=""; \
		for mode in $(TOP_ECO_MODES); do \
			$(TOP_ORFS) NUM_CORES=2 ASAP7_USE_VT="$(TOP_ECO_VT)" ECO_STAGE=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner \
				ECO_ODB=$(abspath $(2)) ECO_SPEF=$(abspath $(3)) \
				ECO_TABLE=$(abspath $(TOP_ECO_OBJECTS))/eco_$(1)_$${mode}_$$corner.tsv \
				RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco_modes.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)_$${mode}_$$corner \
				run > /dev/null 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	grep -h -E "^eco: $(1) |Error|ERROR" $(TOP_ECO_LOGS)/6_0_eco_$(1)_*.log; \
	exit $${failed:-0}
endef

# Mend hold in rounds: parasitics of the tables 'before', number of the first round
# Each round buffers the endpoints under the floor, reroutes and extracts,
# and times every mode and both levels flat again. The rounds end once the
# mode table passes.
define top_eco_hold_rounds
	spef=$(1); tables=before; \
	for round in $$(seq $(2) $$(($(2) + $(TOP_ECO_HOLD_ROUNDS) - 1))); do \
		$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
			TOP_ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) TOP_ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) \
			ECO_HOLD_ROUND=$$round ECO_SPEF=$$spef \
			ECO_TABLES="$(foreach mode,$(TOP_ECO_MODES),$(foreach corner,slow fast,$(abspath $(TOP_ECO_OBJECTS))/eco_$${tables}_$(mode)_$(corner).tsv)) $(call top_eco_flat_tables,$${tables})" \
			RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_$$round run || exit 1; \
		( $(call top_eco_modes,after,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_OBJECTS)/6_0_eco_hold.spef) ) || exit 1; \
		$(call top_eco_flat,after,$(TOP_ECO_RESULTS)/6_1_fill.v,$(TOP_ECO_OBJECTS)/6_0_eco_hold.spef) || exit 1; \
		if python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_OBJECTS) --hold-floor $(TOP_ECO_HOLD_FLOOR) \
			--hold-target $(TOP_ECO_HOLD_TARGET) > $(TOP_ECO_LOGS)/6_0_eco_modes_$$round.log; then break; fi; \
		echo "top-eco: hold round $$round leaves a miss: $$(tail -n 1 $(TOP_ECO_LOGS)/6_0_eco_modes_$$round.log)"; \
		for table in $(TOP_ECO_OBJECTS)/eco_after_*.tsv; do \
			cp $$table $$(echo $$table | sed "s/eco_after_/eco_round$${round}_/"); done; \
		cp $(TOP_ECO_OBJECTS)/6_0_eco_hold.spef $(TOP_ECO_OBJECTS)/6_0_eco_hold_round$$round.spef; \
		spef=$(abspath $(TOP_ECO_OBJECTS))/6_0_eco_hold_round$$round.spef; tables=round$$round; \
	done
endef

.PHONY: top-eco top-eco-table-faults
top-eco: override TOP_VARIANT = $(TOP_ECO_VARIANT)
top-eco: override TOP_THREADS = $(TOP_ECO_THREADS)
top-eco:
	rm -rf $(TOP_ECO_RESULTS)/6_1_fill.* $(TOP_ECO_RESULTS)/6_final.* $(TOP_ECO_OBJECTS)/eco_*.tsv \
		$(TOP_ECO_OBJECTS)/6_0_eco_hold*.spef $(TOP_ECO_LOGS)/6_0_eco_modes_*.log $(TOP_ECO_FLAT_DIR)
	mkdir -p $(TOP_ECO_OBJECTS)
	$(call top_eco_flat,base,$(TOP_ECO_BASE_RESULTS)/6_final.v,$(TOP_ECO_BASE_RESULTS)/6_final.spef)
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" TOP_ECO_BASE=$(TOP_ECO_BASE) \
		TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_FLAT_SETUP_MARGIN=$(TOP_ECO_FLAT_SETUP_MARGIN) \
		TOP_ECO_REROUTE=$(TOP_ECO_REROUTE) ECO_FLAT_TABLES="$(call top_eco_flat_tables,base)" \
		RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(call top_eco_modes,before,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_BASE_RESULTS)/6_final.spef)
	$(call top_eco_flat,before,$(TOP_ECO_RESULTS)/6_1_fill.v,$(TOP_ECO_BASE_RESULTS)/6_final.spef)
	$(call top_eco_hold_rounds,$(abspath $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_BASE)/6_final.spef),1)
	set -o pipefail; python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_OBJECTS) \
		--hold-floor $(TOP_ECO_HOLD_FLOOR) --hold-target $(TOP_ECO_HOLD_TARGET) | tee $(TOP_ECO_LOGS)/6_0_eco_modes.log
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	cp $(TOP_BUILD)/results/asap7/casper_jpu/$(TOP_ECO_BASE)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_ECO_VT)" do-6_report do-gds

# Show the mode table failing on a hold miss and on a table without its worst slack
TOP_ECO_FAULTS = $(BUILD)/eco_table_faults
top-eco-table-faults:
	rm -rf $(TOP_ECO_FAULTS) && mkdir -p $(TOP_ECO_FAULTS)
	for stage in before after; do for mode in $(TOP_ECO_MODES) $(addprefix flat_,$(TOP_ECO_FLAT_MODES)); do \
		for corner in slow fast; do \
		printf 'check\tmode\tcorner\tendpoint\tslack_ps\nworst_setup\t%s\t%s\t-\t12.0\nworst_hold\t%s\t%s\t-\t6.0\n' \
			$${mode#flat_} $$corner $${mode#flat_} $$corner > $(TOP_ECO_FAULTS)/eco_$${stage}_$${mode}_$$corner.tsv; \
	done; done; done
	python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_FAULTS) --hold-floor 3 --hold-target 10
	cp $(TOP_ECO_FAULTS)/eco_after_flat_func_slow.tsv $(TOP_ECO_FAULTS)/clean.tsv
	sed -i 's/^worst_hold\(.*\)6.0$$/worst_hold\1-1.5/' $(TOP_ECO_FAULTS)/eco_after_flat_func_slow.tsv
	! python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_FAULTS) --hold-floor 3 --hold-target 10
	cp $(TOP_ECO_FAULTS)/clean.tsv $(TOP_ECO_FAULTS)/eco_after_flat_func_slow.tsv
	sed -i 's/^worst_hold\(.*\)6.0$$/worst_hold\1-1.5/' $(TOP_ECO_FAULTS)/eco_after_shift_fast.tsv
	! python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_FAULTS) --hold-floor 3 --hold-target 10
	sed -i '/^worst_setup/d' $(TOP_ECO_FAULTS)/eco_after_shift_fast.tsv
	! python3 flow/casper_jpu/eco_modes_table.py $(TOP_ECO_FAULTS) --hold-floor 3 --hold-target 10
	@echo "top-eco-table-faults: the table passes a clean run and fails on a flat hold miss, a hold miss and a missing figure"
