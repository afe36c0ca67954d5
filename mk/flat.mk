# Flat timing across both levels

FLAT_SLICE_DIR ?= $(BUILD)/signoff_slice_eco
FLAT_TOP_DIR   ?= $(BUILD)/signoff_top
FLAT_DIR       ?= $(BUILD)/flat_timing
FLAT_JOBS      ?= 3
FLAT_MODES     ?= func mbist shift capture
FLAT_CORNERS   ?= slow fast
FLAT_RUNS       = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SDC       := flow/casper_jpu/constraints.sdc

# Netlists and parasitics from each level's sign-off output
# FLAT_TOP_PARASITICS=none leaves the top without parasitics, which only flat-dev may do.
FLAT_TOP_PARASITICS  ?= read
FLAT_SLICE_NETLIST   ?= $(FLAT_SLICE_DIR)/layout/final.v
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_DIR)/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_DIR)/parasitics/FF.spef
ifeq ($(FLAT_TOP_PARASITICS),none)
FLAT_TOP_SPEF_slow :=
FLAT_TOP_SPEF_fast :=
else
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_DIR)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_DIR)/parasitics/FF.spef
endif
FLAT_INPUTS = $(FLAT_SDC) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner)))

# Liberty as sign-off reads it: every Vt of the standard cells and the macro's typical view
FLAT_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS         := RVT LVT SLVT
FLAT_CORNER_slow := SS
FLAT_CORNER_fast := FF
flat_seq = $(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_liberty = $(foreach vt,$(FLAT_VTS), \
	$(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(call flat_seq,$(vt),$(1)) \
	$(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(FLAT_LIB_DIR)/fakeram_256x64.lib
FLAT_SEQ_LIBS = $(foreach vt,$(FLAT_VTS),$(foreach corner,SS FF,$(call flat_seq,$(vt),$(corner))))

# Parts of one run's name
flat_mode   = $(word 1,$(subst _, ,$(FLAT_RUN)))
flat_corner = $(word 2,$(subst _, ,$(FLAT_RUN)))

.PHONY: flat-timing flat-inputs flat-run flat-libs flat-summary flat-dev flat-dev-netlist flat-faults

# The cell views of every run, for callers that start runs one by one (make top-eco)
flat-libs: $(FLAT_SEQ_LIBS)

# Time every mode at both corners, FLAT_JOBS sessions at a time, and judge the reports
flat-timing: flat-inputs $(FLAT_SEQ_LIBS)
	@echo "flat timing: slice from $(FLAT_SLICE_DIR), top from $(FLAT_TOP_NETLIST), top parasitics $(FLAT_TOP_PARASITICS)"
	@rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt $(FLAT_DIR)/$(run).paths $(FLAT_DIR)/$(run).log)
	@status=0; \
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_JOBS) -I {} $(MAKE) --no-print-directory flat-run FLAT_RUN={} || status=1; \
	$(MAKE) --no-print-directory flat-summary || status=1; \
	exit $$status

# Stop before any run when an input is missing or empty
flat-inputs:
	@missing=0; \
	for file in $(FLAT_INPUTS); do \
		if [ ! -s $$file ]; then echo "flat timing: missing input $$file"; missing=1; fi; \
	done; \
	if [ "$(FLAT_TOP_PARASITICS)" != none ] && [ -z "$(strip $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner))))" ]; then \
		echo "flat timing: no top parasitics given"; missing=1; \
	fi; \
	exit $$missing

# Drop the when condition of the ICG clock arcs
# With it, OpenSTA passes no rising edge through a clock gate whose enable is held at 1, which leaves
# the gated registers untimed. Sign-off reads the cells without it too.
$(FLAT_DIR)/liberty/%.lib: $(FLAT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# Run one mode at one corner (FLAT_RUN=mode_corner)
flat-run:
	@echo "flat timing: $(FLAT_RUN) started"
	@mkdir -p $(FLAT_DIR)
	@if FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_SDC=$(FLAT_SDC) \
		FLAT_REPORT=$(FLAT_DIR)/$(FLAT_RUN).rpt FLAT_TABLE=$(FLAT_TABLE) FLAT_LIBERTY="$(call flat_liberty,$(FLAT_CORNER_$(flat_corner)))" \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(flat_corner)) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) \
		sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(FLAT_RUN).log 2>&1; then \
		echo "flat timing: $(FLAT_RUN) finished"; \
	else \
		echo "flat timing: $(FLAT_RUN) stopped, last lines of $(FLAT_DIR)/$(FLAT_RUN).log:"; \
		tail -n 5 $(FLAT_DIR)/$(FLAT_RUN).log; \
		exit 1; \
	fi

# Read the reports into one table
# A run fails on a missing section, a line that is not understood, a cell without a timing view, a
# driver without parasitics, or a negative slack over all paths or across the slice boundary.
define FLAT_SUMMARY_AWK
function fail(text) {
	problems++
	failures[run] = failures[run] "FAIL " run ": " text "\n"
}
function magnitude(value) {
	return value < 0 ? -value : value
}
function widest(key, value) {
	if (!(key in skew) || magnitude(value) > magnitude(skew[key])) skew[key] = value
}
function row(mode, corner, a, b, c, d, e, f, g, h) {
	return sprintf("%-8s %-6s %11s %12s %11s %12s %12s %12s %10s %13s", mode, corner, a, b, c, d, e, f, g, h)
}
BEGIN {
	count = split(runs, expected, " ")
}
FNR == 1 {
	run = FILENAME
	sub(/.*\//, "", run)
	sub(/\.rpt$$/, "", run)
	seen[run] = 1
}
/^flat casper_jpu mode [a-z]+ corner (slow|fast) units ps$$/ { next }
/^input liberty [0-9]+ files$$/ { next }
/^input netlist (bank_slice|casper_jpu) [^ ]+$$/ { next }
/^input spef casper_jpu none$$/ {
	bare[run] = 1
	if (parasitics != "none") fail("the top was read without parasitics")
	next
}
/^input spef (u_slice[0-7]|casper_jpu) [^ ]+$$/ { next }
/^link leaves [0-9]+ slices 8 unlinked [0-9]+$$/ {
	if ($$7 > 0) fail($$0)
	next
}
/^annotation unannotated [0-9]+ partial [0-9]+$$/ {
	annotation[run] = $$0
	unannotated[run] = $$3 + $$5
	next
}
/^section (slack|boundary|clock|end)$$/ { sections[run] = sections[run] " " $$2; next }
/^slack (setup|hold) (all|top|u_slice[0-7]|crossing) worst (-|-?[0-9.]+) tns (-|-?[0-9.]+) violators [0-9]+ endpoints [0-9]+$$/ {
	rows[run]++
	worst[run, $$2, $$3] = $$5
	tns[run, $$2, $$3] = $$7
	if (($$3 == "all" || $$3 == "crossing") && $$5 != "-" && $$5 < 0) fail($$0)
	next
}
/^path (setup|hold) -?[0-9.]+ (top|u_slice[0-7]) (top|u_slice[0-7]) [^ ]+ [^ ]+$$/ { next }
/^arrival [^ ]+ (top|u_slice[0-7]) (flops|macros) count [0-9]+ min -?[0-9.]+ mean -?[0-9.]+ max -?[0-9.]+$$/ { next }
/^skew clk u_slice[0-7] slice -?[0-9.]+ top -?[0-9.]+ difference -?[0-9.]+ partners [0-9]+ partner_mean -?[0-9.]+ partner_difference -?[0-9.]+$$/ {
	skews[run]++
	widest(run SUBSEP "top", $$9)
	widest(run SUBSEP "partner", $$15)
	next
}
{ fail("unparsed line: " $$0) }
END {
	print "Flat timing of casper_jpu, slack and clock arrival differences in ps" > table
	print "" > table
	print row("mode", "corner", "setup", "setup_tns", "hold", "hold_tns", "cross_setup", "cross_hold", "slice_top", "slice_partner") > table
	for (number = 1; number <= count; number++) {
		run = expected[number]
		split(run, part, "_")
		if (!(run in seen)) {
			fail("no report")
			continue
		}
		if (sections[run] != " slack boundary clock end") fail("sections" sections[run] ", expected slack boundary clock end")
		if (rows[run] != 22) fail(rows[run] + 0 " slack rows, expected 22")
		if (skews[run] != 8) fail(skews[run] + 0 " skew rows, expected 8")
		if (!(run in annotation)) fail("no annotation line")
		else if (!(run in bare) && unannotated[run] > 0) fail(annotation[run])
		print row(part[1], part[2], worst[run, "setup", "all"], tns[run, "setup", "all"], worst[run, "hold", "all"], \
			tns[run, "hold", "all"], worst[run, "setup", "crossing"], worst[run, "hold", "crossing"], \
			skew[run, "top"], skew[run, "partner"]) > table
	}
	if (parasitics == "none") print "\nThe top was read without parasitics. These figures serve development only." > table
	print "" > table
	for (number = 1; number <= count; number++) printf "%s", failures[expected[number]] > table
	print (problems ? "FLAT TIMING FAIL (" problems " problems)" : "FLAT TIMING PASS") > table
	close(table)
	while ((getline line < table) > 0) print line
	exit (problems > 0)
}
endef
export FLAT_SUMMARY_AWK

flat-summary:
	@mkdir -p $(FLAT_DIR)
	@awk -v runs="$(FLAT_RUNS)" -v parasitics=$(FLAT_TOP_PARASITICS) -v table=$(FLAT_DIR)/summary.txt \
		"$$FLAT_SUMMARY_AWK" $(wildcard $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)) /dev/null

# Development run on the placed top, before it has a routed netlist and parasitics
# FLAT_DEV_PARASITICS=estimate adds the top's placement estimate of its parasitics, which serves a
# database with a clock tree (4_cts.odb).
FLAT_DEV_DIR        := $(BUILD)/flat_dev
FLAT_DEV_SLICE_DIR  ?= $(BUILD)/signoff_slice_route2
FLAT_DEV_ODB        ?= $(BUILD)/casper_jpu/results/asap7/casper_jpu/base/3_place.odb
FLAT_DEV_PARASITICS ?= none
FLAT_DEV_LIBERTY     = $(foreach vt,$(FLAT_VTS),$(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLAT_LIB_DIR)/fakeram_256x64.lib $(BUILD)/casper_jpu/abstract/bank_slice_slow.lib
FLAT_DEV_ARGUMENTS   = FLAT_DIR=$(FLAT_DEV_DIR) FLAT_SLICE_DIR=$(FLAT_DEV_SLICE_DIR) FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/top.v \
	$(if $(filter estimate,$(FLAT_DEV_PARASITICS)), \
	FLAT_TOP_SPEF_slow=$(FLAT_DEV_DIR)/top_estimate.spef FLAT_TOP_SPEF_fast=$(FLAT_DEV_DIR)/top_estimate.spef, \
	FLAT_TOP_PARASITICS=none)

# Write the top's netlist from its database, every time, so that it follows FLAT_DEV_ODB
flat-dev-netlist:
	@mkdir -p $(FLAT_DEV_DIR)
	openroad -no_init -no_splash -threads 1 -exit <(printf '%s\n' \
		'foreach library {$(FLAT_DEV_LIBERTY)} { read_liberty $$library }' \
		'read_db $(FLAT_DEV_ODB)' \
		'write_verilog $(FLAT_DEV_DIR)/top.v' \
		'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
		$(if $(filter estimate,$(FLAT_DEV_PARASITICS)),'estimate_parasitics -placement -spef_file $(FLAT_DEV_DIR)/top_estimate.spef')) \
		> $(FLAT_DEV_DIR)/netlist.log 2>&1 || { tail -n 5 $(FLAT_DEV_DIR)/netlist.log; exit 1; }

flat-dev: flat-dev-netlist
	$(MAKE) --no-print-directory flat-timing $(FLAT_DEV_ARGUMENTS)

# Show that a missing parasitics file and a broken slice netlist each fail the target
flat-faults: flat-dev-netlist
	@mkdir -p $(FLAT_DEV_DIR)/fault
	! $(MAKE) --no-print-directory flat-timing $(FLAT_DEV_ARGUMENTS) FLAT_DIR=$(FLAT_DEV_DIR)/fault \
		FLAT_SLICE_SPEF_fast=$(FLAT_DEV_DIR)/fault/missing.spef
	head -n 20000 $(FLAT_DEV_SLICE_DIR)/layout/final.v > $(FLAT_DEV_DIR)/fault/broken.v
	! $(MAKE) --no-print-directory flat-timing $(FLAT_DEV_ARGUMENTS) FLAT_DIR=$(FLAT_DEV_DIR)/fault \
		FLAT_SLICE_NETLIST=$(FLAT_DEV_DIR)/fault/broken.v FLAT_MODES=func FLAT_CORNERS=slow
	@echo "FLAT FAULTS PASS (a missing SPEF and a broken netlist each failed)"
