# ECO 1 testbench runs

ECO1_DESIGN      := designs/casper_jpu_eco1.json
ECO1_SIM_DIR     := $(BUILD)/eco1_bench
ECO1_SIM_THREADS ?= 4
ECO1_SIM_RTL      = $(shell python3 -c "import json; print(' '.join('$(ECO1_SRC)/' + name[name.index('rtl/'):] for name in json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_SIM_MODELS   = $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.v $(ECO1_SRC)/tb/models/fakeram_256x64.v
ECO1_SIM_BENCH    = $(ECO1_SRC)/tb/casper_jpu_tb.sv
ECO1_SIM_BINARY  := $(ECO1_SIM_DIR)/obj/Vcasper_jpu_tb
ECO1_SIM_WHITEBOX_BINARY := $(ECO1_SIM_DIR)/whitebox/Vcasper_jpu_tb

# The patched bench reads the patched cases, which sit beside it in the copy.
# Build without C++ optimization, which takes about a minute on four threads
# against about 17 minutes on two for the optimized build of sim.mk. All runs
# then take under a minute together.
ECO1_SIM_FLAGS = --binary --timing -j $(ECO1_SIM_THREADS) $(SIM_WAIVE) --top-module casper_jpu_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" '+define+CASES_DIR="$(ECO1_SRC)/tests/cases"'

# The ECO's design file has survivors in place of a run of the release's list,
# because sign-off takes twelve runs at most. The white-box build plays that run
# and the white-box runs.
ECO1_SIM_LEFT_OUT     = python3 -c "import json; eco = json.load(open('$(ECO1_DESIGN)'))['bench']['plusargs']; \
	[print(p) for p in json.load(open('designs/casper_jpu.json'))['bench']['plusargs'] if p not in eco]"
ECO1_SIM_BACKPRESSURE = $(shell python3 -c "import json; print([p for p in json.load(open('$(ECO1_DESIGN)'))['bench']['plusargs'] if p.startswith('+test=backpressure')][0])")
ECO1_SIM_WHITEBOX_RUNS = "+test=protocol" "+test=range_preload" "$(ECO1_SIM_BACKPRESSURE)" "+test=survivors_preload"

.PHONY: eco1-sim eco1-sim-bench eco1-sim-whitebox eco1-sim-source eco1-cases-check eco1-sim-faults

eco1-sim-source:
	@test -f $(ECO1_SIM_BENCH) || { echo "eco1-sim: no patched copy in $(ECO1_SRC), run make eco1-source first"; exit 1; }

# Name the copy that the binaries were built from. The file changes only when
# ECO1_SRC names another copy, whose files may be older than the binaries.
$(ECO1_SIM_DIR)/source: eco1-sim-source
	mkdir -p $(ECO1_SIM_DIR)
	[ "$$(cat $@ 2>/dev/null)" = "$(ECO1_SRC)" ] || echo "$(ECO1_SRC)" > $@

$(ECO1_SIM_BINARY): $(wildcard $(ECO1_SIM_RTL) $(ECO1_SIM_BENCH)) $(ECO1_SIM_DIR)/source
	mkdir -p $(ECO1_SIM_DIR)
	verilator $(ECO1_SIM_FLAGS) -Mdir $(ECO1_SIM_DIR)/obj $(ECO1_SIM_RTL) $(ECO1_SIM_MODELS) $(ECO1_SIM_BENCH) \
		> $(ECO1_SIM_DIR)/build.log 2>&1 || (tail -30 $(ECO1_SIM_DIR)/build.log; exit 1)

$(ECO1_SIM_WHITEBOX_BINARY): $(wildcard $(ECO1_SIM_RTL) $(ECO1_SIM_BENCH)) $(ECO1_SIM_DIR)/source
	mkdir -p $(ECO1_SIM_DIR)
	verilator $(ECO1_SIM_FLAGS) +define+BENCH_WHITEBOX -Mdir $(ECO1_SIM_DIR)/whitebox $(ECO1_SIM_RTL) $(ECO1_SIM_MODELS) $(ECO1_SIM_BENCH) \
		> $(ECO1_SIM_DIR)/build_whitebox.log 2>&1 || (tail -30 $(ECO1_SIM_DIR)/build_whitebox.log; exit 1)

# Run one binary over a list of plusargs, one run a line, and print each verdict with its cycles
define eco1_sim_runs
	{ failed=0; mkdir -p $(ECO1_SIM_DIR)/runs; while read -r plusargs; do \
		name=$$(echo $$plusargs | sed 's/+test=//; s/ .*//')$(2); \
		start=$$(date +%s.%N); \
		$(1) $$plusargs +period_ns=1.0 > $(ECO1_SIM_DIR)/runs/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(ECO1_SIM_DIR)/runs/$$name.log | tail -1); \
		[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
		cycles=$$(grep -oE "passed at cycle [0-9]+" $(ECO1_SIM_DIR)/runs/$$name.log | sed 's/passed at cycle //'); \
		printf "%-28s %-22s %8s cycles %6.2f s\n" "$$name" "$$verdict" "$${cycles:-?}" "$$seconds"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m 5 ERROR $(ECO1_SIM_DIR)/runs/$$name.log ;; esac; \
	done; exit $$failed; }
endef

# Run every run of the ECO's design file, then the white-box build's runs
eco1-sim: eco1-sim-bench eco1-sim-whitebox

eco1-sim-bench: $(ECO1_SIM_BINARY)
	@echo "eco1-sim: runs of $(ECO1_DESIGN) on $(ECO1_SRC)"
	@python3 -c "import json; [print(p) for p in json.load(open('$(ECO1_DESIGN)'))['bench']['plusargs']]" | \
	$(call eco1_sim_runs,$(ECO1_SIM_BINARY),)

eco1-sim-whitebox: $(ECO1_SIM_WHITEBOX_BINARY)
	@echo "eco1-sim: white-box runs and the runs that $(ECO1_DESIGN) leaves out"
	@{ $(ECO1_SIM_LEFT_OUT); printf "%s\n" $(ECO1_SIM_WHITEBOX_RUNS); } | \
	$(call eco1_sim_runs,$(ECO1_SIM_WHITEBOX_BINARY),_whitebox)

# Regenerate the cases with the patched generator and compare them with the patched copy
eco1-cases-check: eco1-sim-source
	rm -rf $(ECO1_SIM_DIR)/cases_check
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_SIM_DIR)/cases_check
	diff -r $(ECO1_SRC)/tests/cases $(ECO1_SIM_DIR)/cases_check
	@echo "eco1-cases-check: the patched cases equal the regenerated ones"

# Fault copies of the patched RTL, each with one sed edit that a run must fail.
# Each is built in the white-box build, which plays every run.
ECO1_FAULTS_DIR := $(ECO1_SIM_DIR)/faults

# Copy the patched RTL to $(1), apply the sed script $(3) to rtl/$(2), check that $(4) is now there, and build the bench
define eco1_fault_build
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO1_SRC)/rtl $(1)/rtl
	sed -i '$(3)' $(1)/rtl/$(2)
	grep -qF '$(4)' $(1)/rtl/$(2)
	verilator $(ECO1_SIM_FLAGS) +define+BENCH_WHITEBOX -Mdir $(1)/obj $(patsubst $(ECO1_SRC)/rtl/%,$(1)/rtl/%,$(ECO1_SIM_RTL)) \
		$(ECO1_SIM_MODELS) $(ECO1_SIM_BENCH) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

# Play run $(2) on the fault copy in $(1), which must fail with an error line containing $(3)
define eco1_fault_run
	$(1)/obj/Vcasper_jpu_tb $(2) +period_ns=1.0 > $(1)/run.log 2>&1 || true
	grep -m 3 "^ERROR" $(1)/run.log || true
	grep -q "^BENCH FAIL" $(1)/run.log
	grep "^ERROR" $(1)/run.log | grep -qF "$(3)"
endef

# The count wraps past the top
ECO1_FAULT_WRAP_SED  := s/survivor_count    <= survivor_full ? 32.hFFFF_FFFF : {survivor_high, survivor_low\[3:0\]};/survivor_count    <= {survivor_high, survivor_low[3:0]};/
ECO1_FAULT_WRAP_TEXT := survivor_count    <= {survivor_high, survivor_low[3:0]};

# A write leaves the count as it was
ECO1_FAULT_CLEAR_SED  := s/wire \[31:0\] survivor_base = survivor_clear ? 32.d0 : survivor_count;/wire [31:0] survivor_base = survivor_count;/
ECO1_FAULT_CLEAR_TEXT := wire [31:0] survivor_base = survivor_count;

# A clear drops the lanes counted in its own cycle
ECO1_FAULT_SAME_SED  := s/+ {3.b0, survivor_lanes};/+ (survivor_lanes \& {2{!survivor_clear}});/
ECO1_FAULT_SAME_TEXT := + (survivor_lanes & {2{!survivor_clear}});

# rst_n leaves the count as it was
ECO1_FAULT_RESET_SED  := s/survivor_count    <= 32.d0;/survivor_count    <= survivor_count;/
ECO1_FAULT_RESET_TEXT := survivor_count    <= survivor_count;

# Counting stops while the control domain is in reset
ECO1_FAULT_CONTROL_SED  := s/(out_tvalid \& out_tready) ? egress_lanes/(out_tvalid \& out_tready \& control_reset_n) ? egress_lanes/
ECO1_FAULT_CONTROL_TEXT := (out_tvalid & out_tready & control_reset_n) ? egress_lanes

# A beat offered at out_ counts whether it is taken or not
ECO1_FAULT_OFFER_SED  := s/(out_tvalid \& out_tready) ? egress_lanes/out_tvalid ? egress_lanes/
ECO1_FAULT_OFFER_TEXT := out_tvalid ? egress_lanes

# Lane 1 is not counted
ECO1_FAULT_LANE_SED  := s/wire \[1:0\] egress_lanes = {1.b0, out_tkeep\[0\]} + {1.b0, out_tkeep\[8\]};/wire [1:0] egress_lanes = out_tkeep[0];/
ECO1_FAULT_LANE_TEXT := wire [1:0] egress_lanes = out_tkeep[0];

ECO1_FAULT_TABLE := Registers added in release 1.3

eco1-sim-faults: eco1-sim-source
	@echo "eco1-sim-faults: count that wraps past the top"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/wrap,register_file.v,$(ECO1_FAULT_WRAP_SED),$(ECO1_FAULT_WRAP_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/wrap,+test=survivors_preload,which would pass the top)
	@echo "eco1-sim-faults: survivors_preload failed on the count that wraps"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/same_cycle,register_file.v,$(ECO1_FAULT_SAME_SED),$(ECO1_FAULT_SAME_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/same_cycle,+test=survivors_preload,after a clear that met two lanes)
	@echo "eco1-sim-faults: survivors_preload failed on the clear that drops its own cycle's lanes"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/clear,register_file.v,$(ECO1_FAULT_CLEAR_SED),$(ECO1_FAULT_CLEAR_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/clear,+test=survivors,read after the response)
	@echo "eco1-sim-faults: survivors failed on the clear that does nothing"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/reset,register_file.v,$(ECO1_FAULT_RESET_SED),$(ECO1_FAULT_RESET_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/reset,+test=survivors,in 'first cycle after rst_n')
	@echo "eco1-sim-faults: survivors failed on the count that rst_n keeps"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/control,casper_jpu.v,$(ECO1_FAULT_CONTROL_SED),$(ECO1_FAULT_CONTROL_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/control,+test=survivors,in 'first cycle after ctl_rst_n')
	@echo "eco1-sim-faults: survivors failed on the count that stops during ctl_rst_n"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/offer,casper_jpu.v,$(ECO1_FAULT_OFFER_SED),$(ECO1_FAULT_OFFER_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/offer,+test=survivors,in 'with out_ held')
	@echo "eco1-sim-faults: survivors failed on the count of beats offered but not taken"
	$(call eco1_fault_build,$(ECO1_FAULTS_DIR)/lane,casper_jpu.v,$(ECO1_FAULT_LANE_SED),$(ECO1_FAULT_LANE_TEXT))
	$(call eco1_fault_run,$(ECO1_FAULTS_DIR)/lane,+test=survivors,model expects)
	@echo "eco1-sim-faults: survivors failed against the model on the count that misses lane 1"

	@echo "eco1-sim-faults: interface copies with a wrong SURVIVORS reset and without the table of release 1.3"
	rm -rf $(ECO1_FAULTS_DIR)/cases
	mkdir -p $(ECO1_FAULTS_DIR)/cases
	sed '/^     - ``SURVIVORS``$$/,/^     - 0$$/s/^     - 0$$/     - 0x1/' $(ECO1_SRC)/doc/interface.rst > $(ECO1_FAULTS_DIR)/cases/reset.rst
	! diff -q $(ECO1_SRC)/doc/interface.rst $(ECO1_FAULTS_DIR)/cases/reset.rst
	! python3 $(ECO1_SRC)/model/gen_cases.py --interface $(ECO1_FAULTS_DIR)/cases/reset.rst --out $(ECO1_FAULTS_DIR)/cases/reset registers \
		> $(ECO1_FAULTS_DIR)/cases/reset.log 2>&1
	grep -F "SURVIVORS at 0x01c resets to 0x1" $(ECO1_FAULTS_DIR)/cases/reset.log
	sed 's/^.. list-table:: $(ECO1_FAULT_TABLE)$$/.. list-table:: Other registers/' $(ECO1_SRC)/doc/interface.rst > $(ECO1_FAULTS_DIR)/cases/table.rst
	! diff -q $(ECO1_SRC)/doc/interface.rst $(ECO1_FAULTS_DIR)/cases/table.rst
	! python3 $(ECO1_SRC)/model/gen_cases.py --interface $(ECO1_FAULTS_DIR)/cases/table.rst --out $(ECO1_FAULTS_DIR)/cases/table registers \
		> $(ECO1_FAULTS_DIR)/cases/table.log 2>&1
	grep -F "expected one table titled '$(ECO1_FAULT_TABLE)', found 0" $(ECO1_FAULTS_DIR)/cases/table.log

	@echo "eco1-sim-faults: cases of the release 1.2 generator against the patched copy"
	python3 model/gen_cases.py --out $(ECO1_FAULTS_DIR)/cases/release > /dev/null
	! diff -rq $(ECO1_SRC)/tests/cases $(ECO1_FAULTS_DIR)/cases/release
	@echo "ECO1 SIM FAULTS PASS (each fault copy failed its run, and the generator and the case check failed on their bad inputs)"
