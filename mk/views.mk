# Hand-off views of both levels

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_MODES   := func mbist shift capture
VIEWS_CORNERS := slow fast typ

# Sign-off names its parasitics by corner
VIEWS_SPEF_slow := SS
VIEWS_SPEF_fast := FF
VIEWS_SPEF_typ  := TT

# Current layouts, as each level's sign-off configuration names them
# VIEWS_SLICE_VARIANT=base takes the slice's base results instead.
views_files = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))
VIEWS_SLICE_CONFIG ?= signoff/bank_slice.toml
VIEWS_TOP_CONFIG   ?= signoff/casper_jpu.toml
ifdef VIEWS_SLICE_VARIANT
VIEWS_SLICE_ODB ?= $(BUILD)/bank_slice/results/asap7/bank_slice/$(VIEWS_SLICE_VARIANT)/6_final.odb
VIEWS_SLICE_GDS ?= $(BUILD)/bank_slice/results/asap7/bank_slice/$(VIEWS_SLICE_VARIANT)/6_final.gds
else
VIEWS_SLICE_ODB ?= $(call views_files,$(VIEWS_SLICE_CONFIG),odb)
VIEWS_SLICE_GDS ?= $(call views_files,$(VIEWS_SLICE_CONFIG),gds)
endif
VIEWS_TOP_ODB ?= $(call views_files,$(VIEWS_TOP_CONFIG),odb)
VIEWS_TOP_GDS ?= $(call views_files,$(VIEWS_TOP_CONFIG),gds)

# Whole sign-off runs on those layouts
VIEWS_SLICE_SIGNOFF ?= $(BUILD)/signoff_slice_eco
VIEWS_TOP_SIGNOFF   ?= $(BUILD)/signoff_top

# Inputs of each level, checked before any session starts
VIEWS_SLICE_FLOW_SPEF ?= $(basename $(VIEWS_SLICE_ODB)).spef
VIEWS_TOP_FLOW_SPEF   ?= $(basename $(VIEWS_TOP_ODB)).spef
VIEWS_SLICE_SDC := flow/bank_slice/constraints.sdc $(foreach mode,$(VIEWS_MODES),flow/bank_slice/mode_$(mode).sdc)
VIEWS_TOP_CONSTRAINTS ?= flow/casper_jpu/constraints.sdc
VIEWS_TOP_SDC   := $(VIEWS_TOP_CONSTRAINTS)
views_signoff_files = $(addprefix $(1)/,report.json layout/final.odb layout/final.v layout/final.pg.v \
	parasitics/SS.spef parasitics/FF.spef)
VIEWS_SLICE_INPUTS = $(VIEWS_SLICE_ODB) $(VIEWS_SLICE_GDS) $(VIEWS_SLICE_FLOW_SPEF) $(VIEWS_SLICE_SDC) \
	$(call views_signoff_files,$(VIEWS_SLICE_SIGNOFF))
VIEWS_TOP_INPUTS = $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS) $(VIEWS_TOP_FLOW_SPEF) $(VIEWS_TOP_SDC) \
	$(call views_signoff_files,$(VIEWS_TOP_SIGNOFF)) $(VIEWS_DIR)/bank_slice/MANIFEST \
	$(VIEWS_DIR)/bank_slice/bank_slice_scan_chains.tsv

# ORFS sessions of each level, with their logs in the work folder
VIEWS_SLICE_WORK = $(abspath $(VIEWS_WORK))/bank_slice
VIEWS_TOP_WORK   = $(abspath $(VIEWS_WORK))/casper_jpu
VIEWS_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/bank_slice/config.mk \
	WORK_HOME=$(VIEWS_SLICE_WORK) LOG_DIR=$(VIEWS_SLICE_WORK) NUM_CORES=$(VIEWS_THREADS)
VIEWS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/casper_jpu/config.mk \
	PROJECT_ROOT=$(CURDIR) WORK_HOME=$(VIEWS_TOP_WORK) LOG_DIR=$(VIEWS_TOP_WORK) NUM_CORES=$(VIEWS_THREADS) \
	SLICE_VIEWS=$(abspath $(VIEWS_DIR))/bank_slice
VIEWS_TYP_LIBS_slice = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEWS_TYP_LIBS_top   = $$(TC_NLDM_LIB_FILES) $(abspath $(VIEWS_DIR))/bank_slice/bank_slice_typ.lib

# Stop unless every file is there and not empty
define views_inputs
	@missing=0; \
	for file in $(1); do \
		if [ ! -s $$file ]; then echo "views: missing input $$file"; missing=1; fi; \
	done; \
	exit $$missing
endef

# Stop unless the sign-off run judged exactly these layouts
define VIEWS_JUDGED_PY
import hashlib, json, sys
report, *layouts = sys.argv[1:]
judged = json.load(open(report))
digests = set(judged.get("inputs", {}).values())
for layout in layouts:
    with open(layout, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if digest not in digests:
        sys.exit(f"views: {report} judged another {layout}, so its netlist and parasitics are not this layout's")
print(f"views: {report} judged {' and '.join(layouts)}, verdict {judged['verdict']}")
endef
export VIEWS_JUDGED_PY

# Stop unless the top's sign-off read the slice views of this hand-off
define VIEWS_SLICE_MATCH_PY
import filecmp, os, sys, tomllib
config, views = sys.argv[1:]
def macros_of(path):
    # A configuration's macros, with those of the files that it includes
    table = tomllib.load(open(path, "rb"))
    included = table.get("include", [])
    found = list(table.get("macro", []))
    for name in [included] if isinstance(included, str) else included:
        found += macros_of(name)
    return found
macros = macros_of(config)
macro = next((entry for entry in macros if entry["name"] == "bank_slice"), None)
if macro is None:
    sys.exit(f"views: {config} has no bank_slice macro")
pairs = [(macro["lef"], "bank_slice.lef"), (macro["gds"], "bank_slice.gds")]
pairs += [(macro["lib"][corner], f"bank_slice_{view}.lib") for corner, view in (("slow", "slow"), ("fast", "fast"), ("typical", "typ"))]
for given, view in pairs:
    if not os.path.isfile(given) or not filecmp.cmp(given, os.path.join(views, view), shallow=False):
        sys.exit(f"views: {config} names {given}, which is not the hand-off's {view}")
print(f"views: {config} names the hand-off's slice views")
endef
export VIEWS_SLICE_MATCH_PY

# Stop unless the top's GDS holds the slice's layout
define VIEWS_TOP_GDS_PY
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("bank_slice")
if cell is None or cell.is_empty():
    sys.exit(f"views: {sys.argv[1]} holds no layout of bank_slice")
print(f"views: {sys.argv[1]} holds bank_slice with {cell.child_instances()} instances")
endef
export VIEWS_TOP_GDS_PY

# Copy every input into the work folder before the first session
# A sign-off run empties its folder when it starts again, and the flow writes
# its results in place, so the views are written from this copy. The copy is
# judged again, and fails when the sign-off report changed while it was taken.
# $(1) copy, $(2) odb, $(3) gds, $(4) flow SPEF, $(5) sign-off run
define views_snapshot
	@echo "views: copying the inputs to $(1)"
	@mkdir -p $(1)/layout $(1)/signoff/layout $(1)/signoff/parasitics
	@cp $(5)/report.json $(1)/signoff/report.json
	@cp $(2) $(1)/layout/$(notdir $(2))
	@cp $(3) $(1)/layout/$(notdir $(3))
	@cp $(4) $(1)/layout/$(basename $(notdir $(2))).spef
	@cp $(5)/layout/final.odb $(5)/layout/final.v $(5)/layout/final.pg.v $(1)/signoff/layout
	@for corner in $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner))); do \
		if [ -s $(5)/parasitics/$$corner.spef ]; then cp $(5)/parasitics/$$corner.spef $(1)/signoff/parasitics || exit 1; fi; \
	done
	@cmp -s $(5)/report.json $(1)/signoff/report.json \
		|| { echo "views: $(5) changed while it was copied"; exit 1; }
	@python3 -c "$$VIEWS_JUDGED_PY" $(1)/signoff/report.json $(1)/layout/$(notdir $(2)) $(1)/layout/$(notdir $(3)) > /dev/null
endef

# Write the constraints of every mode on the signed-off database
# $(1) ORFS command, $(2) work folder, $(3) view folder, $(4) design,
# $(5) copied sign-off run, $(6) constraints, $(7) list of sources, $(8) sign-off run
define views_sdc
	@for mode in $(VIEWS_MODES); do \
		echo "views: $(4) constraints, $$mode mode"; \
		SIGNOFF_MODE=$$mode VIEWS_ROOT=$(CURDIR) VIEWS_ODB=$(5)/layout/final.odb \
			VIEWS_SPEF="slow $(5)/parasitics/SS.spef fast $(5)/parasitics/FF.spef" \
			VIEWS_CONSTRAINTS=$(CURDIR)/$(6) VIEWS_SDC=$(abspath $(3))/$(4)_$$mode.sdc \
			$(1) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${mode}_session run \
			> $(2)/sdc_$$mode.log 2>&1 \
			|| { echo "views: $(4) constraints of $$mode failed:"; tail -n 8 $(2)/sdc_$$mode.log; exit 1; }; \
		echo "$(4)_$$mode.sdc flow/views_sdc.tcl on $(8)/layout/final.odb" >> $(7); \
	done
endef

# Copy the layout, the netlists and each corner's parasitics, noting where each came from
# A corner that sign-off did not extract gets the flow's parasitics.
# $(1) view folder, $(2) design, $(3) copied inputs, $(4) gds, $(5) sign-off run,
# $(6) flow SPEF, $(7) list of sources, $(8) odb
define views_copy
	@cp $(3)/layout/$(notdir $(4)) $(1)/$(2).gds
	@echo "$(2).gds $(4)" >> $(7)
	@cp $(3)/signoff/layout/final.v $(1)/$(2).v
	@echo "$(2).v $(5)/layout/final.v" >> $(7)
	@cp $(3)/signoff/layout/final.pg.v $(1)/$(2).pg.v
	@echo "$(2).pg.v $(5)/layout/final.pg.v" >> $(7)
	@for pair in $(foreach corner,$(VIEWS_CORNERS),$(corner):$(VIEWS_SPEF_$(corner))); do \
		corner=$${pair%%:*}; \
		name=$${pair#*:}; \
		if [ -s $(3)/signoff/parasitics/$$name.spef ]; then \
			cp $(3)/signoff/parasitics/$$name.spef $(1)/$(2)_$$corner.spef || exit 1; \
			echo "$(2)_$$corner.spef $(5)/parasitics/$$name.spef" >> $(7); \
		else \
			echo "views: $(5) has no $$name parasitics, so $(2)_$$corner.spef is the flow's"; \
			cp $(3)/layout/$(basename $(notdir $(8))).spef $(1)/$(2)_$$corner.spef || exit 1; \
			echo "$(2)_$$corner.spef $(6)" >> $(7); \
		fi; \
	done
endef

.PHONY: views views-slice views-top views-faults

views:
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory views-top

views-slice: level = $(VIEWS_DIR)/bank_slice
views-slice: sources = $(VIEWS_SLICE_WORK)/sources
views-slice: copy = $(VIEWS_SLICE_WORK)/inputs
views-slice:
	@echo "views: bank_slice from $(VIEWS_SLICE_ODB) and $(VIEWS_SLICE_SIGNOFF)"
	@test -n "$(VIEWS_SLICE_ODB)" -a -n "$(VIEWS_SLICE_GDS)" || { echo "views: no slice odb or gds given"; exit 1; }
	$(call views_inputs,$(VIEWS_SLICE_INPUTS))
	@python3 -c "$$VIEWS_JUDGED_PY" $(VIEWS_SLICE_SIGNOFF)/report.json $(VIEWS_SLICE_ODB) $(VIEWS_SLICE_GDS)
	@rm -rf $(level) $(VIEWS_SLICE_WORK)
	@mkdir -p $(level) $(VIEWS_SLICE_WORK)
	$(call views_snapshot,$(copy),$(VIEWS_SLICE_ODB),$(VIEWS_SLICE_GDS),$(VIEWS_SLICE_FLOW_SPEF),$(VIEWS_SLICE_SIGNOFF))

# Write the abstract as make top-abstract does, one corner a session
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: bank_slice abstract, $$corner corner"; \
		env -u SIGNOFF_MODE $(VIEWS_SLICE_ORFS) CORNERS=$$corner TYP_LIB_FILES='$(VIEWS_TYP_LIBS_slice)' \
			RESULTS_DIR=$(copy)/layout SLICE_STAGE=$(basename $(notdir $(VIEWS_SLICE_ODB))) \
			SLICE_VIEWS=$(abspath $(level)) RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/slice_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$${corner}_session run > $(VIEWS_SLICE_WORK)/abstract_$$corner.log 2>&1 \
			|| { echo "views: bank_slice abstract of $$corner failed:"; tail -n 8 $(VIEWS_SLICE_WORK)/abstract_$$corner.log; exit 1; }; \
		echo "bank_slice_$$corner.lib flow/casper_jpu/slice_abstract.tcl on $(VIEWS_SLICE_ODB)" >> $(sources); \
	done
	@echo "bank_slice.lef flow/casper_jpu/slice_abstract.tcl on $(VIEWS_SLICE_ODB)" >> $(sources)

	$(call views_sdc,$(VIEWS_SLICE_ORFS),$(VIEWS_SLICE_WORK),$(level),bank_slice,$(copy)/signoff,flow/bank_slice/constraints.sdc,$(sources),$(VIEWS_SLICE_SIGNOFF))

# Tabulate the port budgets of every mode
	tclsh flow/port_budgets.tcl $(level)/bank_slice_port_budgets.csv \
		$(foreach mode,$(VIEWS_MODES),$(mode)=$(level)/bank_slice_$(mode).sdc)
	@echo "bank_slice_port_budgets.csv flow/port_budgets.tcl on bank_slice_*.sdc" >> $(sources)

# Map the scan chains
	python3 tests/dft/chain_map.py --level slice --odb $(copy)/layout/$(notdir $(VIEWS_SLICE_ODB)) \
		--source $(VIEWS_SLICE_ODB) --out $(level)/bank_slice_scan_chains.tsv
	@echo "bank_slice_scan_chains.tsv tests/dft/chain_map.py on $(VIEWS_SLICE_ODB)" >> $(sources)

	$(call views_copy,$(level),bank_slice,$(copy),$(VIEWS_SLICE_GDS),$(VIEWS_SLICE_SIGNOFF),$(VIEWS_SLICE_FLOW_SPEF),$(sources),$(VIEWS_SLICE_ODB))
	tclsh flow/views_manifest.tcl $(level) $(sources) $(copy)/signoff/report.json $(VIEWS_SLICE_SIGNOFF)

views-top: level = $(VIEWS_DIR)/casper_jpu
views-top: sources = $(VIEWS_TOP_WORK)/sources
views-top: copy = $(VIEWS_TOP_WORK)/inputs
views-top:
	@echo "views: casper_jpu from $(VIEWS_TOP_ODB) and $(VIEWS_TOP_SIGNOFF)"
	@test -n "$(VIEWS_TOP_ODB)" -a -n "$(VIEWS_TOP_GDS)" || { echo "views: no top odb or gds given"; exit 1; }
	$(call views_inputs,$(VIEWS_TOP_INPUTS))
	@python3 -c "$$VIEWS_JUDGED_PY" $(VIEWS_TOP_SIGNOFF)/report.json $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS)
	@python3 -c "$$VIEWS_SLICE_MATCH_PY" $(VIEWS_TOP_CONFIG) $(VIEWS_DIR)/bank_slice
	@rm -rf $(level) $(VIEWS_TOP_WORK)
	@mkdir -p $(level) $(VIEWS_TOP_WORK)
	$(call views_snapshot,$(copy),$(VIEWS_TOP_ODB),$(VIEWS_TOP_GDS),$(VIEWS_TOP_FLOW_SPEF),$(VIEWS_TOP_SIGNOFF))
	@python3 -c "$$VIEWS_TOP_GDS_PY" $(copy)/layout/$(notdir $(VIEWS_TOP_GDS))

# Write the top's abstract from its final database, one corner a session
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: casper_jpu abstract, $$corner corner"; \
		env -u SIGNOFF_MODE VIEWS_ROOT=$(CURDIR) VIEWS_ODB=$(copy)/layout/$(notdir $(VIEWS_TOP_ODB)) \
			VIEWS_SPEF=$(copy)/layout/$(basename $(notdir $(VIEWS_TOP_ODB))).spef \
			VIEWS_CONSTRAINTS=$(CURDIR)/$(VIEWS_TOP_CONSTRAINTS) VIEWS_LEVEL_DIR=$(abspath $(level)) \
			$(VIEWS_TOP_ORFS) CORNERS=$$corner TYP_LIB_FILES='$(VIEWS_TYP_LIBS_top)' \
			RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=abstract_$${corner}_session run \
			> $(VIEWS_TOP_WORK)/abstract_$$corner.log 2>&1 \
			|| { echo "views: casper_jpu abstract of $$corner failed:"; tail -n 8 $(VIEWS_TOP_WORK)/abstract_$$corner.log; exit 1; }; \
		echo "casper_jpu_$$corner.lib flow/views_abstract.tcl on $(VIEWS_TOP_ODB)" >> $(sources); \
	done
	@echo "casper_jpu.lef flow/views_abstract.tcl on $(VIEWS_TOP_ODB)" >> $(sources)

	$(call views_sdc,$(VIEWS_TOP_ORFS),$(VIEWS_TOP_WORK),$(level),casper_jpu,$(copy)/signoff,$(VIEWS_TOP_CONSTRAINTS),$(sources),$(VIEWS_TOP_SIGNOFF))
# Map the scan chains through the slice chains of this hand-off
	python3 tests/dft/chain_map.py --level top --odb $(copy)/layout/$(notdir $(VIEWS_TOP_ODB)) \
		--source $(VIEWS_TOP_ODB) --slice-map $(VIEWS_DIR)/bank_slice/bank_slice_scan_chains.tsv \
		--out $(level)/casper_jpu_scan_chains.tsv
	@echo "casper_jpu_scan_chains.tsv tests/dft/chain_map.py on $(VIEWS_TOP_ODB)" >> $(sources)

	$(call views_copy,$(level),casper_jpu,$(copy),$(VIEWS_TOP_GDS),$(VIEWS_TOP_SIGNOFF),$(VIEWS_TOP_FLOW_SPEF),$(sources),$(VIEWS_TOP_ODB))
	tclsh flow/views_manifest.tcl $(level) $(sources) $(copy)/signoff/report.json $(VIEWS_TOP_SIGNOFF)

# Show that the views stop on a missing input and on a sign-off run of
# another layout, and that the budget table needs a stated time unit
views-faults: fault = $(VIEWS_WORK)/fault
views-faults:
	@rm -rf $(fault)
	@mkdir -p $(fault)/other_run/layout $(fault)/other_run/parasitics
	! $(MAKE) --no-print-directory views-slice VIEWS_DIR=$(fault) VIEWS_SLICE_SIGNOFF=$(fault)/no_such_run \
		> $(fault)/missing.log 2>&1
	grep "views: missing input $(fault)/no_such_run/report.json" $(fault)/missing.log
	echo '{"verdict": "PASS", "inputs": {}}' > $(fault)/other_run/report.json
	for file in $(call views_signoff_files,$(fault)/other_run); do [ -s $$file ] || echo stand-in > $$file; done
	! $(MAKE) --no-print-directory views-slice VIEWS_DIR=$(fault) VIEWS_SLICE_SIGNOFF=$(fault)/other_run \
		> $(fault)/other.log 2>&1
	grep "judged another" $(fault)/other.log
	printf '%s\n' 'create_clock -name clk -period 1000 [get_ports {clk}]' \
		'set_input_delay 450 -clock [get_clocks {clk}] -max [get_ports {data[0]}]' > $(fault)/no_units.sdc
	! tclsh flow/port_budgets.tcl $(fault)/no_units.csv func=$(fault)/no_units.sdc > $(fault)/units.log 2>&1
	grep "states no time unit" $(fault)/units.log
	{ echo 'set_units -time ps'; cat $(fault)/no_units.sdc; } > $(fault)/units.sdc
	tclsh flow/port_budgets.tcl $(fault)/units.csv func=$(fault)/units.sdc
	grep -x 'func,data\[0\],input,clk,1000.0,450.0,none,none' $(fault)/units.csv
	@echo "VIEWS FAULTS PASS (each check failed on its bad input)"
