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
# these runs stay out of the design file's bench list.
SIM_WHITEBOX_BINARY := $(SIM_DIR)/whitebox/Vcasper_jpu_tb
SIM_WHITEBOX_RUNS   := +test=protocol +test=range_preload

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
		printf "%-24s %-22s %6.2f s  %s\n" "$$name" "$$verdict" "$$seconds" "$$(grep FIGURE $(SIM_DIR)/$$name.log | tr '\n' ' ')"; \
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

# Show that the resets run fails on an RTL copy whose core reset is not delayed
# behind the AXI4-Lite engine, which then accepts a transfer while the core is in reset
SIM_FAULT_DIR    ?= $(SIM_DIR)/fault_reset
SIM_FAULT_RTL    := $(patsubst rtl/%,$(SIM_FAULT_DIR)/rtl/%,$(SIM_RTL))
SIM_FAULT_BINARY := $(SIM_FAULT_DIR)/obj/Vcasper_jpu_tb

$(SIM_FAULT_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	rm -rf $(SIM_FAULT_DIR)/rtl
	mkdir -p $(SIM_FAULT_DIR)
	cp -r rtl $(SIM_FAULT_DIR)/rtl
	sed -i "s/test_mode ? rst_n : core_reset_delay\[1\];/test_mode ? rst_n : core_reset_early_n;/" $(SIM_FAULT_DIR)/rtl/casper_jpu.v
	grep -q "test_mode ? rst_n : core_reset_early_n;" $(SIM_FAULT_DIR)/rtl/casper_jpu.v
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) --top-module casper_jpu_tb \
		-Mdir $(SIM_FAULT_DIR)/obj $(SIM_FAULT_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_FAULT_DIR)/build.log 2>&1 \
		|| (tail -30 $(SIM_FAULT_DIR)/build.log; exit 1)

sim-faults: $(SIM_FAULT_BINARY)
	$(SIM_FAULT_BINARY) +test=resets +seed=3 +period_ns=1.0 > $(SIM_FAULT_DIR)/resets.log 2>&1 || true
	grep -m 5 ERROR $(SIM_FAULT_DIR)/resets.log || true
	grep -q "^BENCH FAIL" $(SIM_FAULT_DIR)/resets.log
	grep -q "are held low by the reset" $(SIM_FAULT_DIR)/resets.log
	@echo "SIM FAULTS PASS (the resets run failed on the undelayed core reset)"

# Run the sign-off bench check at both levels
bench: bench-slice bench-top

bench-top:
	signoff run signoff/casper_jpu.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

bench-slice:
	signoff run signoff/bank_slice.toml --only lock,design,bench --out $(BUILD)/signoff_bench_slice
