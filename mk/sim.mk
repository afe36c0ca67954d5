# Testbench runs

SIM_DIR     := $(BUILD)/bench
SIM_THREADS ?= 4
SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/casper_jpu.json'))['files']))")
SIM_MODELS  := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
SIM_BENCH   := tb/casper_jpu_tb.sv
SIM_BINARY  := $(SIM_DIR)/obj/Vcasper_jpu_tb
SIM_WAIVE   := -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-PINMISSING -Wno-LATCH -Wno-ZERODLY

# The white-box build probes and preloads registers inside the design. The
# sign-off bench must not reach inside, because it also runs on netlists, so
# these runs stay out of the design file's bench list. backpressure is played
# again here with its sign-off plusargs for its coverage point.
SIM_WHITEBOX_BINARY := $(SIM_DIR)/whitebox/Vcasper_jpu_tb
SIM_BACKPRESSURE     = $(shell python3 -c "import json; print([p for p in json.load(open('designs/casper_jpu.json'))['bench']['plusargs'] if p.startswith('+test=backpressure')][0])")
SIM_WHITEBOX_RUNS    = "+test=protocol" "+test=range_preload" "$(SIM_BACKPRESSURE)"

.PHONY: sim sim-build sim-bench sim-whitebox sim-range-saturation sim-faults bench bench-top bench-slice

$(SIM_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) --top-module casper_jpu_tb \
		-Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -30 $(SIM_DIR)/build.log; exit 1)

$(SIM_WHITEBOX_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) --top-module casper_jpu_tb +define+BENCH_WHITEBOX \
		-Mdir $(SIM_DIR)/whitebox $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build_whitebox.log 2>&1 \
		|| (tail -30 $(SIM_DIR)/build_whitebox.log; exit 1)

sim-build: $(SIM_BINARY) $(SIM_WHITEBOX_BINARY)

# Run one binary over a list of plusargs, one run a line, and print each verdict
define sim_runs
	{ failed=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | sed 's/+test=//; s/ .*//')$(2); \
		start=$$(date +%s.%N); \
		$(1) $$plusargs +period_ns=1.0 > $(SIM_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/$$name.log | tail -1); \
		[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
		printf "%-24s %-22s %6.2f s  %s\n" "$$name" "$$verdict" "$$seconds" "$$(grep -E '^(FIGURE|COVER)' $(SIM_DIR)/$$name.log | tr '\n' ' ')"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m 5 ERROR $(SIM_DIR)/$$name.log ;; esac; \
	done; exit $$failed; }
endef

# Run every bench run of the top's design file, then the white-box runs
sim: sim-bench sim-whitebox

sim-bench: $(SIM_BINARY)
	@python3 -c "import json; [print(p) for p in json.load(open('designs/casper_jpu.json'))['bench']['plusargs']]" | \
	$(call sim_runs,$(SIM_BINARY),)

sim-whitebox: $(SIM_WHITEBOX_BINARY)
	@printf "%s\n" $(SIM_WHITEBOX_RUNS) | $(call sim_runs,$(SIM_WHITEBOX_BINARY),_whitebox)

# Count RANGE_ERRORS up to its maximum and past it. The count grows by at most
# eight a cycle, so the run takes about 537 million cycles and stays out of the
# design file's bench list.
sim-range-saturation: $(SIM_BINARY)
	$(SIM_BINARY) +test=range_saturation +period_ns=1.0 | tee $(SIM_DIR)/range_saturation.log
	grep -q "^BENCH PASS" $(SIM_DIR)/range_saturation.log

# Fault copies of the RTL, each with one sed edit that a bench run must fail.
# They are built without C++ optimization, because each plays a single run and
# the optimized build takes about 17 minutes on two threads.
SIM_FAULT_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Copy the RTL to $(1), apply the sed script $(3) to rtl/$(2), check that $(4) is now there, and build the bench
define sim_fault_build
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i '$(3)' $(1)/rtl/$(2)
	grep -qF '$(4)' $(1)/rtl/$(2)
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) $(SIM_FAULT_OPT) --top-module casper_jpu_tb \
		-Mdir $(1)/obj $(patsubst rtl/%,$(1)/rtl/%,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $(1)/build.log 2>&1 \
		|| (tail -30 $(1)/build.log; exit 1)
endef

# Play run $(2) on the fault copy in $(1), which must fail with a line containing $(3)
define sim_fault_run
	$(1)/obj/Vcasper_jpu_tb $(2) +period_ns=1.0 > $(1)/run.log 2>&1 || true
	grep -m 5 ERROR $(1)/run.log || true
	grep -q "^BENCH FAIL" $(1)/run.log
	grep -q "$(3)" $(1)/run.log
endef

# The core reset is not delayed behind the AXI4-Lite engine, which then accepts
# a transfer while the core is in reset
SIM_FAULT_DIR    ?= $(SIM_DIR)/fault_reset
SIM_FAULT_BINARY := $(SIM_FAULT_DIR)/obj/Vcasper_jpu_tb

$(SIM_FAULT_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_fault_build,$(SIM_FAULT_DIR),casper_jpu.v,s/test_mode ? rst_n : core_reset_delay\[1\];/test_mode ? rst_n : core_reset_early_n;/,test_mode ? rst_n : core_reset_early_n;)

# in_ and ld_ reopen one cycle early after rst_n, because the stream enable
# follows the core reset without the register that ports_open adds
SIM_REOPEN_DIR    := $(SIM_DIR)/fault_reopen
SIM_REOPEN_BINARY := $(SIM_REOPEN_DIR)/obj/Vcasper_jpu_tb

$(SIM_REOPEN_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_fault_build,$(SIM_REOPEN_DIR),register_file.v,s/stream_enable <= ports_open \&/stream_enable <= rst_n \&/,stream_enable <= rst_n &)

# The mutant that sign-off left at router.v line 124: base_ge3 inverted in the
# ge1 update of bank 29 when two of its lookups issue together
SIM_ROUTER_DIR    := $(SIM_DIR)/mutant_router
SIM_ROUTER_BINARY := $(SIM_ROUTER_DIR)/obj/Vcasper_jpu_tb

$(SIM_ROUTER_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_fault_build,$(SIM_ROUTER_DIR),router.v,s/ge1   <= base_ge3;/ge1   <= (bank == 29) ? !base_ge3 : base_ge3;/,ge1   <= (bank == 29) ? !base_ge3 : base_ge3;)

# rst_n leaves the collars' BIST results as they were
SIM_RESULT_DIR    := $(SIM_DIR)/fault_bist_result
SIM_RESULT_BINARY := $(SIM_RESULT_DIR)/obj/Vcasper_jpu_tb
SIM_MBIST_RESETS   = $(shell python3 -c "import json; print([p for p in json.load(open('designs/casper_jpu.json'))['bench']['plusargs'] if p.startswith('+test=mbist_resets')][0])")

$(SIM_RESULT_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	$(call sim_fault_build,$(SIM_RESULT_DIR),macro_collar.v,s/if (reset | bist_clear) begin/if (bist_clear) begin/,if (bist_clear) begin)

sim-faults: $(SIM_FAULT_BINARY) $(SIM_REOPEN_BINARY) $(SIM_ROUTER_BINARY) $(SIM_RESULT_BINARY)
	$(call sim_fault_run,$(SIM_FAULT_DIR),+test=resets +seed=3,are held low by the reset)
	@echo "sim-faults: resets failed on the undelayed core reset"
	$(call sim_fault_run,$(SIM_REOPEN_DIR),+test=resets +seed=3,before the stream ports reopen)
	@echo "sim-faults: resets failed on in_ and ld_ reopening one cycle early"
	$(call sim_fault_run,$(SIM_ROUTER_DIR),+test=protocol,from full credits)
	@echo "sim-faults: protocol failed on the router mutant of bank 29"
	$(call sim_fault_run,$(SIM_RESULT_DIR),$(SIM_MBIST_RESETS),expected a pass)
	@echo "sim-faults: mbist_resets failed on BIST results that survive rst_n"
	@echo "SIM FAULTS PASS (each fault copy failed its run)"

# Bounded proof on the return stage against a copy with the sed edit $(2),
# which must leave $(3) in it, in the folder $(1). It plays the sby task $(4).
SIM_PROOF_FILES := tests/formal/return_stage_miter.sv tests/formal/return_stage_probe.sv tests/formal/return_stage_mutant.sby \
	rtl/slice_return_stage.v rtl/seq_older.v rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v

define sim_proof
	rm -rf $(1)/return_stage_mutant_$(4)
	mkdir -p $(1)
	cp $(SIM_PROOF_FILES) $(1)/
	sed 's/^module slice_return_stage (/module slice_return_stage_mutant (/; $(2)' rtl/slice_return_stage.v > $(1)/slice_return_stage_mutant.v
	grep -qF '$(3)' $(1)/slice_return_stage_mutant.v
	sed 's/^module return_stage_probe (/module return_stage_probe_mutant (/; s/^    slice_return_stage stage (/    slice_return_stage_mutant stage (/' \
		tests/formal/return_stage_probe.sv > $(1)/return_stage_probe_mutant.sv
	cd $(1) && sby -f return_stage_mutant.sby $(4) > $(4).log 2>&1 || true
	grep -E "summary: (engine|  failed|counterexample)|Reached cover|Unreached cover|DONE" $(1)/$(4).log
endef

# The mutant that sign-off left at slice_return_stage.v line 136, candidate 0
# against candidate 3 inverted, and a fault copy with candidate 2 instead
SIM_PROOF_DIR      := $(SIM_DIR)/proof_line136
SIM_PROOF_FAULT    := $(SIM_DIR)/proof_candidate2
SIM_LINE136_SED    := s/assign ahead\[7\*j+i\] = !later_older;/assign ahead[7*j+i] = (i == 3 \&\& j == 0) ? later_older : !later_older;/
SIM_LINE136_TEXT   := assign ahead[7*j+i] = (i == 3 && j == 0) ? later_older : !later_older;
SIM_CANDIDATE2_SED := s/assign ahead\[7\*j+i\] = !later_older;/assign ahead[7*j+i] = (i == 2 \&\& j == 0) ? later_older : !later_older;/
SIM_CANDIDATE2_TEXT := assign ahead[7*j+i] = (i == 2 && j == 0) ? later_older : !later_older;

.PHONY: sim-proof sim-proof-faults

sim-proof:
	@echo "sim-proof: line 136 mutant against the return stage, 10 cycles from reset"
	$(call sim_proof,$(SIM_PROOF_DIR),$(SIM_LINE136_SED),$(SIM_LINE136_TEXT),bmc)
	grep -q "DONE (PASS" $(SIM_PROOF_DIR)/bmc.log
	@echo "sim-proof: no difference at the outputs or in the held entries"
	$(call sim_proof,$(SIM_PROOF_DIR),$(SIM_LINE136_SED),$(SIM_LINE136_TEXT),cover)
	grep -q "DONE (PASS" $(SIM_PROOF_DIR)/cover.log
	@echo "SIM PROOF PASS (the stage held four entries while refused inside the bound)"

sim-proof-faults:
	@echo "sim-proof-faults: candidate 0 against candidate 2 inverted"
	$(call sim_proof,$(SIM_PROOF_FAULT),$(SIM_CANDIDATE2_SED),$(SIM_CANDIDATE2_TEXT),bmc)
	grep -q "DONE (FAIL" $(SIM_PROOF_FAULT)/bmc.log
	@echo "SIM PROOF FAULTS PASS (the proof failed on the candidate 2 copy)"

# Run the sign-off bench check at both levels
bench: bench-slice bench-top

bench-top:
	signoff run signoff/casper_jpu.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

bench-slice:
	signoff run signoff/bank_slice.toml --only lock,design,bench --out $(BUILD)/signoff_bench_slice
