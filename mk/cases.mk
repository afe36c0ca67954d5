# Testbench cases from the reference model

CASES_DIR   := tests/cases
CASES_CHECK := $(BUILD)/cases_check

.PHONY: cases cases-check

cases:
	python3 model/gen_cases.py --out $(CASES_DIR)

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(CASES_CHECK)
	python3 model/gen_cases.py --out $(CASES_CHECK)
	diff -r $(CASES_DIR) $(CASES_CHECK)
	@echo "cases: committed cases equal the regenerated ones"

# Show that the register reset check fails on a bad input: a copy of the
# interface with a wrong DIM_ENABLE reset, and an RTL copy whose FIELD_HIGH
# resets to 0xFFFE, played in the bench run registers
CASES_FAULTS := $(BUILD)/registers_faults
CASES_FAULTS_BINARY := $(CASES_FAULTS)/obj/Vcasper_jpu_tb

.PHONY: cases-faults

cases-faults:
	rm -rf $(CASES_FAULTS)
	mkdir -p $(CASES_FAULTS)
	sed '/^     - ``DIM_ENABLE``$$/,/^     - 0xF$$/s/^     - 0xF$$/     - 0x7/' doc/interface.rst > $(CASES_FAULTS)/interface.rst
	! diff -q doc/interface.rst $(CASES_FAULTS)/interface.rst
	! python3 model/gen_cases.py --interface $(CASES_FAULTS)/interface.rst --out $(CASES_FAULTS)/cases registers
	cp -r rtl $(CASES_FAULTS)/rtl
	sed -i "s/high <= 16'hFFFF;/high <= 16'hFFFE;/" $(CASES_FAULTS)/rtl/slice_registers.v
	! diff -q rtl/slice_registers.v $(CASES_FAULTS)/rtl/slice_registers.v
	verilator --binary --timing -j $(SIM_THREADS) $(SIM_WAIVE) --top-module casper_jpu_tb -Mdir $(CASES_FAULTS)/obj \
		$(patsubst rtl/%,$(CASES_FAULTS)/rtl/%,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $(CASES_FAULTS)/build.log 2>&1 \
		|| (tail -30 $(CASES_FAULTS)/build.log; exit 1)
	$(CASES_FAULTS_BINARY) +test=registers +period_ns=1.0 > $(CASES_FAULTS)/registers.log 2>&1 || true
	grep -m 1 "read of 104 gave 0000fffe" $(CASES_FAULTS)/registers.log
	grep "^BENCH FAIL" $(CASES_FAULTS)/registers.log
	@echo "CASES FAULTS PASS (the reset check failed on both bad inputs)"
