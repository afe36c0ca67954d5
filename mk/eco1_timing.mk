# ECO 1 timing of the clock phase allowance

# Database, netlist and parasitics of the ECO 1 top
ECO1_ODB           ?= $(BUILD)/casper_jpu/results/asap7/casper_jpu/eco1/6_final.odb
ECO1_SIGNOFF       ?= $(BUILD)/signoff_top_eco1
ECO1_NETLIST       ?= $(ECO1_SIGNOFF)/layout/final.v
ECO1_SPEF_slow     ?= $(ECO1_SIGNOFF)/parasitics/SS.spef
ECO1_SPEF_fast     ?= $(ECO1_SIGNOFF)/parasitics/FF.spef
ECO1_SDC_plain     ?= flow/casper_jpu/constraints.sdc
ECO1_SDC_phase     ?= flow/casper_jpu/eco1_constraints.sdc
ECO1_CROSSINGS_DIR ?= $(BUILD)/eco1_crossings

# Sessions: level, constraints, mode and corner
# A top session takes ECO1_TOP_THREADS and a flat one a single thread and
# about 10 GB, so two jobs stay within four threads.
ECO1_LEVELS      ?= top flat
ECO1_MODES       ?= func mbist shift capture
ECO1_CORNERS     ?= slow fast
ECO1_JOBS        ?= 2
ECO1_TOP_THREADS ?= 2
ECO1_RUNS = $(foreach level,$(ECO1_LEVELS),$(foreach sdc,plain phase,$(foreach mode,$(ECO1_MODES),\
	$(foreach corner,$(ECO1_CORNERS),$(level)_$(sdc)_$(mode)_$(corner)))))
eco1_part = $(word $(1),$(subst _, ,$(ECO1_RUN)))

.PHONY: eco1-crossings eco1-crossings-run eco1-crossings-summary eco1-crossings-faults eco1-flat-timing

# Time the paths between clk and ctl_clk without and with the phase, and fail on a negative slack with it
eco1-crossings:
	@missing=0; \
	for file in $(ECO1_SDC_plain) $(ECO1_SDC_phase) \
		$(if $(filter top,$(ECO1_LEVELS)),$(ECO1_ODB) $(foreach corner,$(ECO1_CORNERS),$(ECO1_SPEF_$(corner)))) \
		$(if $(filter flat,$(ECO1_LEVELS)),$(ECO1_NETLIST) $(FLAT_SLICE_NETLIST) \
		$(foreach corner,$(ECO1_CORNERS),$(ECO1_SPEF_$(corner)) $(FLAT_SLICE_SPEF_$(corner)))); do \
		if [ ! -s $$file ]; then echo "eco1 crossings: missing input $$file"; missing=1; fi; \
	done; \
	exit $$missing
	@echo "eco1 crossings: top $(ECO1_ODB), flat $(ECO1_NETLIST), phase from $(ECO1_SDC_phase)"
	@rm -rf $(ECO1_CROSSINGS_DIR) && mkdir -p $(ECO1_CROSSINGS_DIR)
	$(if $(filter flat,$(ECO1_LEVELS)),@$(MAKE) --no-print-directory flat-libs FLAT_DIR=$(ECO1_CROSSINGS_DIR)/flat)
	@status=0; \
	printf '%s\n' $(ECO1_RUNS) | xargs -P $(ECO1_JOBS) -I {} $(MAKE) --no-print-directory eco1-crossings-run ECO1_RUN={} \
		FLAT_DIR=$(ECO1_CROSSINGS_DIR)/flat || status=1; \
	$(MAKE) --no-print-directory eco1-crossings-summary || status=1; \
	exit $$status

# Run one session (ECO1_RUN=level_sdc_mode_corner)
# The top session is the ECO's own mode timing with the table of clock pairs
# added, and the flat one is flat timing with that table. The ORFS work
# folder is moved into ECO1_CROSSINGS_DIR, so that no session writes beside
# the top's build.
eco1_session_top = $(TOP_ORFS) NUM_CORES=$(ECO1_TOP_THREADS) ASAP7_USE_VT="$(TOP_ECO_VT)" \
	WORK_HOME=$(abspath $(ECO1_CROSSINGS_DIR))/orfs TOP_SDC=$(abspath $(ECO1_SDC_$(call eco1_part,2))) \
	ECO_STAGE=$(call eco1_part,2) ECO_MODE=$(call eco1_part,3) ECO_CORNER=$(call eco1_part,4) \
	ECO_ODB=$(abspath $(ECO1_ODB)) ECO_SPEF=$(abspath $(ECO1_SPEF_$(call eco1_part,4))) \
	ECO_TABLE=$(abspath $(ECO1_CROSSINGS_DIR))/$(ECO1_RUN).eco.tsv ECO1_TABLE=$(abspath $(ECO1_CROSSINGS_DIR))/$(ECO1_RUN).tsv \
	RUN_SCRIPT=$(CURDIR)/flow/casper_jpu/eco1_crossings.tcl RUN_LOG_NAME_STEM=$(ECO1_RUN) run
eco1_session_flat = FLAT_MODE=$(call eco1_part,3) FLAT_CORNER=$(call eco1_part,4) FLAT_SDC=$(ECO1_SDC_$(call eco1_part,2)) \
	FLAT_REPORT=$(ECO1_CROSSINGS_DIR)/flat_$(call eco1_part,2)/$(call eco1_part,3)_$(call eco1_part,4).rpt \
	FLAT_LIBERTY="$(call flat_liberty,$(FLAT_CORNER_$(call eco1_part,4)))" \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(call eco1_part,4)) \
	FLAT_TOP_NETLIST=$(ECO1_NETLIST) FLAT_TOP_SPEF=$(ECO1_SPEF_$(call eco1_part,4)) \
	ECO1_TABLE=$(ECO1_CROSSINGS_DIR)/$(ECO1_RUN).tsv \
	sta -no_init -no_splash -threads 1 -exit flow/casper_jpu/eco1_crossings.tcl
eco1-crossings-run:
	@echo "eco1 crossings: $(ECO1_RUN) started"
	@mkdir -p $(ECO1_CROSSINGS_DIR)/flat_$(call eco1_part,2)
	@if $(eco1_session_$(call eco1_part,1)) > $(ECO1_CROSSINGS_DIR)/$(ECO1_RUN).log 2>&1; then \
		echo "eco1 crossings: $(ECO1_RUN) finished"; \
	else \
		echo "eco1 crossings: $(ECO1_RUN) stopped, last lines of $(ECO1_CROSSINGS_DIR)/$(ECO1_RUN).log:"; \
		tail -n 5 $(ECO1_CROSSINGS_DIR)/$(ECO1_RUN).log; \
		exit 1; \
	fi

# Read the session tables into one table
# A run fails on a missing table, a line that is not understood, a missing
# clock pair, or a negative slack between clk and ctl_clk with the phase.
define ECO1_CROSSINGS_AWK
function fail(text) {
	problems++
	failures = failures "FAIL " text "\n"
}
function figure(key) {
	return (key in worst) ? sprintf("%.2f", worst[key]) : "none"
}
BEGIN {
	count = split(runs, expected, " ")
	split("to_ctl_clk to_clk same_clock all", columns, " ")
}
FNR == 1 {
	run = FILENAME
	sub(/.*\//, "", run)
	sub(/\.tsv$$/, "", run)
	split(run, part, "_")
	level = part[1]; sdc = part[2]; mode = part[3]; corner = part[4]
	seen[run] = 1
	if ($$0 !~ "^crossings\t" level "\t" mode "\t" corner "\t") fail(run ": first line is not its title")
	next
}
$$1 == "pair" && NF == 6 && $$2 ~ /^(setup|hold)$$/ && $$5 ~ /^(-|-?[0-9.]+)$$/ && $$6 ~ /^[0-9]+$$/ {
	pairs[run]++
	column = ($$3 == $$4) ? "same_clock" : "to_" $$4
	key = level SUBSEP mode SUBSEP corner SUBSEP $$2 SUBSEP column SUBSEP sdc
	if ($$5 != "-" && (!(key in worst) || $$5 + 0 < worst[key] + 0)) worst[key] = $$5
	if (column != "same_clock") {
		failing[key] += $$6
		if (sdc == "phase" && ($$6 > 0 || $$5 != "-" && $$5 < 0)) fail(sprintf("%s %s %s %s %s to %s: %d endpoints, worst %s ps", level, mode, corner, $$2, $$3, $$4, $$6, $$5))
	}
	next
}
$$1 == "endpoint" && NF == 6 && $$6 ~ /^-[0-9.]+$$/ {
	if (sdc == "phase" && $$3 != $$4) endpoints = endpoints sprintf("%-4s %-7s %-4s %-5s %-7s to %-7s %9s  %s\n", level, mode, corner, $$2, $$3, $$4, $$6, $$5)
	next
}
$$1 == "all" && NF == 6 && $$5 ~ /^-?[0-9.]+$$/ {
	worst[level, mode, corner, $$2, "all", sdc] = $$5
	next
}
$$0 == "end" { ended[run] = 1; next }
{ fail(run ": unparsed line: " $$0) }
END {
	print "Slack between clk and ctl_clk without and with the phase allowance (ps)" > table
	print "" > table
	printf "%-4s %-7s %-6s %-5s  %-19s  %-19s  %-19s  %-19s  %s\n", "", "", "", "", "into ctl_clk", "into clk", "same clock", "whole design", "failing crossings" > table
	printf "%-4s %-7s %-6s %-5s  %9s %9s  %9s %9s  %9s %9s  %9s %9s  %7s %4s\n", "level", "mode", "corner", "check", \
		"without", "with", "without", "with", "without", "with", "without", "with", "without", "with" > table
	for (number = 1; number <= count; number++) {
		run = expected[number]
		if (!(run in seen)) { fail(run ": no table"); continue }
		if (!(run in ended)) fail(run ": table has no end line")
		if (pairs[run] != 8) fail(run ": " pairs[run] + 0 " clock pair rows, expected 8")
		split(run, part, "_")
		if (part[2] != "phase") continue
		for (check = 1; check <= 2; check++) {
			side = check == 1 ? "setup" : "hold"
			line = sprintf("%-4s %-7s %-6s %-5s ", part[1], part[3], part[4], side)
			for (column = 1; column <= 4; column++) {
				line = line sprintf(" %9s %9s ", figure(part[1] SUBSEP part[3] SUBSEP part[4] SUBSEP side SUBSEP columns[column] SUBSEP "plain"), \
					figure(part[1] SUBSEP part[3] SUBSEP part[4] SUBSEP side SUBSEP columns[column] SUBSEP "phase"))
			}
			before = 0
			after = 0
			for (column = 1; column <= 2; column++) {
				before += failing[part[1], part[3], part[4], side, columns[column], "plain"]
				after += failing[part[1], part[3], part[4], side, columns[column], "phase"]
			}
			print line sprintf(" %7d %4d", before, after) > table
		}
	}
	if (endpoints != "") printf "\nEndpoints that fail with the phase (ps)\n\n%s", endpoints > table
	print "" > table
	printf "%s", failures > table
	print (problems ? "ECO1 CROSSINGS FAIL (" problems " problems)" : "ECO1 CROSSINGS PASS") > table
	close(table)
	while ((getline line < table) > 0) print line
	exit (problems > 0)
}
endef
export ECO1_CROSSINGS_AWK

eco1-crossings-summary:
	@awk -F '\t' -v runs="$(ECO1_RUNS)" -v table=$(ECO1_CROSSINGS_DIR)/summary.txt "$$ECO1_CROSSINGS_AWK" \
		$(wildcard $(foreach run,$(ECO1_RUNS),$(ECO1_CROSSINGS_DIR)/$(run).tsv)) /dev/null

# Show the crossing check failing on a phase of 60 ps in place of 20
ECO1_FAULT_DIR = $(ECO1_CROSSINGS_DIR)_faults
eco1-crossings-faults:
	rm -rf $(ECO1_FAULT_DIR) && mkdir -p $(ECO1_FAULT_DIR)
	sed -e 's/-setup 50 /-setup 90 /' -e 's/-hold 28 /-hold 68 /' flow/casper_jpu/eco1_phase.sdc > $(ECO1_FAULT_DIR)/eco1_phase.sdc
	test $$(grep -c -E -e '-(setup 90|hold 68) ' $(ECO1_FAULT_DIR)/eco1_phase.sdc) -eq 4
	printf 'source %s\nsource %s\n' $(CURDIR)/$(ECO1_SDC_plain) $(abspath $(ECO1_FAULT_DIR))/eco1_phase.sdc \
		> $(ECO1_FAULT_DIR)/eco1_constraints.sdc
	set -o pipefail; ! $(MAKE) --no-print-directory eco1-crossings ECO1_CROSSINGS_DIR=$(ECO1_FAULT_DIR)/run \
		ECO1_SDC_phase=$(ECO1_FAULT_DIR)/eco1_constraints.sdc ECO1_LEVELS=top ECO1_MODES=func ECO1_CORNERS=fast \
		| tee $(ECO1_FAULT_DIR)/output.txt
	grep -q -E '^FAIL top func fast (setup|hold) (clk to ctl_clk|ctl_clk to clk): [0-9]+ endpoints' $(ECO1_FAULT_DIR)/output.txt
	@echo "eco1 crossings faults: the check failed on a phase of 60 ps"

# Time both levels flat in every mode at both corners with the phase, on the ECO 1 top's sign-off output
ECO1_FLAT_DIR ?= $(BUILD)/flat_timing_eco1
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_SDC=$(ECO1_SDC_phase) FLAT_TOP_DIR=$(ECO1_SIGNOFF) FLAT_DIR=$(ECO1_FLAT_DIR)
