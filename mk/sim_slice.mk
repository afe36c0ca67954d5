# Slice bench runs

SLICE_SIM_DIR   := $(BUILD)/slice_bench
SLICE_SIM_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bank_slice.json'))['files']))")
SLICE_SIM_BENCH := tb/bank_slice_tb.sv
SLICE_SIM_RUNS  := python3 -c "import tomllib; [print(p) for b in tomllib.load(open('signoff/bank_slice.toml', 'rb'))['extra_bench'] if b['top'] == 'bank_slice_tb' for p in b['plusargs']]"

# The plan allows QUEUE_DEPTH from 14 to 24, and the bench keeps the default,
# so the other end of the range is built from a copy with the default changed
SLICE_DEPTHS := 14 24

# BIST_CONTROL reads 0 while the run is busy. The top never reads that word
# back, so only the slice's own bench can show it.
SLICE_FAULT_SED  := s/read_value\[0\] = bist_busy;/;/
SLICE_FAULT_TEXT := BIST_CONTROL read

.PHONY: sim-slice sim-slice-faults

# Copy the RTL to $(1) with QUEUE_DEPTH at $(2), apply the sed script $(3) to slice_registers.v when given, and build the bench
define slice_sim_build
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i 's/^    parameter QUEUE_DEPTH = 14$$/    parameter QUEUE_DEPTH = $(2)/' $(1)/rtl/bank_slice.v
	grep -q '^    parameter QUEUE_DEPTH = $(2)$$' $(1)/rtl/bank_slice.v
	$(if $(3),sed -i '$(3)' $(1)/rtl/slice_registers.v && ! cmp -s rtl/slice_registers.v $(1)/rtl/slice_registers.v)
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) --top-module bank_slice_tb \
		-Mdir $(1)/obj $(patsubst rtl/%,$(1)/rtl/%,$(SLICE_SIM_RTL)) $(SIM_MODELS) $(SLICE_SIM_BENCH) > $(1)/build.log 2>&1 \
		|| (tail -30 $(1)/build.log; exit 1)
endef

# Play every slice bench run on the build in $(1), with the logs beside it
define slice_sim_runs
	$(SLICE_SIM_RUNS) | { failed=0; runs=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | sed 's/+//g; s/ /,/g'); runs=$$((runs + 1)); \
		start=$$(date +%s.%N); \
		$(1)/obj/Vbank_slice_tb $$plusargs +period_ns=1.0 > $(1)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(1)/$$name.log | tail -1); \
		[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
		grep -q "^BENCH FAIL" $(1)/$$name.log && verdict="BENCH FAIL"; \
		printf "%-34s %-22s %6.2f s\n" "$$name" "$$verdict" "$$seconds"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m 5 ERROR $(1)/$$name.log ;; esac; \
	done; [ $$runs -gt 0 ] || { echo "no slice bench runs in signoff/bank_slice.toml"; failed=1; }; exit $$failed; }
endef

# Build and play the slice bench at both ends of the QUEUE_DEPTH range
SLICE_DEPTH_TARGETS := $(addprefix sim-slice-depth,$(SLICE_DEPTHS))
SLICE_FAULT_TARGETS := $(addprefix sim-slice-fault-depth,$(SLICE_DEPTHS))

.PHONY: $(SLICE_DEPTH_TARGETS) $(SLICE_FAULT_TARGETS)

sim-slice: $(SLICE_DEPTH_TARGETS)
	@echo "SIM SLICE PASS (every run at QUEUE_DEPTH $(SLICE_DEPTHS))"

$(SLICE_DEPTH_TARGETS): sim-slice-depth%:
	@echo "sim-slice: QUEUE_DEPTH $*"
	$(call slice_sim_build,$(SLICE_SIM_DIR)/depth$*,$*,)
	@$(call slice_sim_runs,$(SLICE_SIM_DIR)/depth$*)

# Show the slice bench failing on the fault copy at both depths
sim-slice-faults: $(SLICE_FAULT_TARGETS)
	@echo "SIM SLICE FAULTS PASS (the fault copy failed at QUEUE_DEPTH $(SLICE_DEPTHS))"

$(SLICE_FAULT_TARGETS): sim-slice-fault-depth%:
	@echo "sim-slice-faults: BIST_CONTROL without its busy bit, QUEUE_DEPTH $*"
	$(call slice_sim_build,$(SLICE_SIM_DIR)/fault_depth$*,$*,$(SLICE_FAULT_SED))
	@! $(call slice_sim_runs,$(SLICE_SIM_DIR)/fault_depth$*)
	grep -m 1 "$(SLICE_FAULT_TEXT)" $(SLICE_SIM_DIR)/fault_depth$*/*.log
