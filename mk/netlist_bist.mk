# BIST on the netlists of both levels

NETLIST_BIST_DIR     ?= $(BUILD)/netlist_bist
NETLIST_BIST_TOP     ?= $(BUILD)/casper_jpu/results/asap7/casper_jpu/eco1/6_final.v
NETLIST_BIST_SLICE   ?= $(BUILD)/bank_slice/results/asap7/bank_slice/eco/6_final.v
NETLIST_BIST_BENCH   ?= tb/casper_jpu_tb.sv
NETLIST_BIST_CASES   ?= tests/cases
NETLIST_BIST_DESIGN  ?= designs/casper_jpu.json
NETLIST_BIST_THREADS ?= 4
NETLIST_BIST_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_BIST_MACRO   := tb/models/fakeram_256x64.v

# More netlists to link, such as a second slice module for one slice copy
NETLIST_BIST_EXTRA   ?=

NETLIST_BIST_NETLISTS = $(NETLIST_BIST_TOP) $(NETLIST_BIST_SLICE) $(NETLIST_BIST_EXTRA)
NETLIST_BIST_MAPPED   = $(NETLIST_BIST_DIR)/netlist/files.txt
NETLIST_BIST_SEQUENTIAL = $(NETLIST_BIST_DIR)/models/sequential_delayed.v
NETLIST_BIST_BINARY   = $(NETLIST_BIST_DIR)/obj/Vcasper_jpu_tb
NETLIST_BIST_SOURCES := tests/bist/bist_monitor.sv tests/bist/bist_monitor_bind.sv
NETLIST_BIST_RUNS    := mbist mbist_fault_all
NETLIST_BIST_COMBINATIONAL = $(addprefix $(NETLIST_BIST_KIT)/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

# Plusargs of one run of the design file, by its test name
netlist_bist_plusargs = $(shell python3 -c "import json; print(' '.join(p for p in json.load(open('$(NETLIST_BIST_DESIGN)'))['bench']['plusargs'] if p.split()[0] == '+test=$(1)'))")

.PHONY: netlist-bist netlist-bist-inputs netlist-bist-build netlist-bist-run netlist-bist-faults netlist-bist-sdf

# Run mbist and mbist_fault_all on the netlists and check every macro's result
netlist-bist: netlist-bist-build
	@failed=0; \
	for run in $(NETLIST_BIST_RUNS); do \
		$(MAKE) --no-print-directory netlist-bist-run NETLIST_BIST_TEST=$$run || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "NETLIST BIST PASS ($(NETLIST_BIST_RUNS) on $(NETLIST_BIST_TOP) and $(NETLIST_BIST_SLICE))"; \
	else echo "NETLIST BIST FAIL"; exit 1; fi

# Stop before the build when an input is missing
netlist-bist-inputs:
	@missing=0; \
	for file in $(NETLIST_BIST_NETLISTS) $(NETLIST_BIST_BENCH) $(NETLIST_BIST_MACRO) $(NETLIST_BIST_DESIGN) \
		$(NETLIST_BIST_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(NETLIST_BIST_COMBINATIONAL); do \
		if [ ! -s $$file ]; then echo "netlist-bist: missing input $$file"; missing=1; fi; \
	done; \
	if [ ! -d $(NETLIST_BIST_CASES) ]; then echo "netlist-bist: missing cases folder $(NETLIST_BIST_CASES)"; missing=1; fi; \
	exit $$missing

# Map the L and SL cells onto the kit's RVT models and drop physical-only cells.
# This runs every time, and a mapped netlist is written only when it changes.
$(NETLIST_BIST_MAPPED): netlist-bist-inputs
	python3 tests/bist/netlist_cells.py --kit $(NETLIST_BIST_KIT) --model $(NETLIST_BIST_MACRO) \
		--out $(dir $@) --list $@ $(NETLIST_BIST_NETLISTS)

# Delay every flop and latch output of the kit's models by 50 ps.
# Verilator changes a UDP flop's output in the time step of its clock edge, so
# without the delay the bench samples some outputs after the edge.
$(NETLIST_BIST_SEQUENTIAL): | netlist-bist-inputs
	mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_\w+)\);/\1buf #0.05 (\2, \3);/' \
		$(NETLIST_BIST_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.tmp
	grep -q 'buf #0.05 (QN, ' $@.tmp
	mv $@.tmp $@

# Build the bench on the mapped netlists with Verilator.
# The Slow files only construct the model, so they are compiled without optimization.
$(NETLIST_BIST_BINARY): $(NETLIST_BIST_MAPPED) $(NETLIST_BIST_SEQUENTIAL) $(NETLIST_BIST_SOURCES) \
		$(wildcard $(NETLIST_BIST_BENCH) $(NETLIST_BIST_MACRO))
	@echo "netlist-bist: building $(NETLIST_BIST_BENCH) on $$(tr '\n' ' ' < $(NETLIST_BIST_MAPPED))with $(NETLIST_BIST_THREADS) threads"
	@start=$$(date +%s); \
	verilator --binary --timing -j $(NETLIST_BIST_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD --top-module casper_jpu_tb -Mdir $(NETLIST_BIST_DIR)/obj \
		--output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		'+define+CASES_DIR="$(abspath $(NETLIST_BIST_CASES))"' \
		$(NETLIST_BIST_COMBINATIONAL) $(NETLIST_BIST_SEQUENTIAL) $(NETLIST_BIST_MACRO) \
		$$(cat $(NETLIST_BIST_MAPPED)) $(NETLIST_BIST_SOURCES) $(NETLIST_BIST_BENCH) \
		> $(NETLIST_BIST_DIR)/build.log 2>&1 || { tail -30 $(NETLIST_BIST_DIR)/build.log; exit 1; }; \
	echo "netlist-bist: built $@ in $$(( $$(date +%s) - start )) s"

netlist-bist-build: $(NETLIST_BIST_BINARY)

# Play one run (NETLIST_BIST_TEST) at 1 GHz and check its BIST results
netlist-bist-run: plusargs = $(call netlist_bist_plusargs,$(NETLIST_BIST_TEST))
netlist-bist-run:
	@test -n "$(plusargs)" || { echo "netlist-bist: no run $(NETLIST_BIST_TEST) in $(NETLIST_BIST_DESIGN)"; exit 1; }
	@test -x $(NETLIST_BIST_BINARY) || { echo "netlist-bist: no binary $(NETLIST_BIST_BINARY)"; exit 1; }
	@echo "netlist-bist: playing $(plusargs) +period_ns=1.0"
	@start=$$(date +%s); \
	$(NETLIST_BIST_BINARY) $(plusargs) +period_ns=1.0 > $(NETLIST_BIST_DIR)/$(NETLIST_BIST_TEST).log 2>&1; \
	echo "netlist-bist: $(NETLIST_BIST_TEST) ran in $$(( $$(date +%s) - start )) s, $$(grep -E '^BENCH (PASS|FAIL)' $(NETLIST_BIST_DIR)/$(NETLIST_BIST_TEST).log || echo 'no bench verdict')"
	@grep -m 5 ERROR $(NETLIST_BIST_DIR)/$(NETLIST_BIST_TEST).log || true
	@python3 tests/bist/check_bist.py $(NETLIST_BIST_DIR)/$(NETLIST_BIST_TEST).log --plusargs "$(plusargs)" --period 1.0 \
		| tee $(NETLIST_BIST_DIR)/$(NETLIST_BIST_TEST).check; exit $${PIPESTATUS[0]}

# Show that the check fails on a bad input: a slice netlist for u_slice3 alone
# with address bit 7 of macro 5 (u_bank2/u_ram_hi) tied to 0. Addresses 128 to
# 255 then reach words 0 to 127, so the march first fails at address 128.
NETLIST_BIST_FAULT_DIR := $(NETLIST_BIST_DIR)/fault

netlist-bist-faults: netlist-bist-inputs
	rm -rf $(NETLIST_BIST_FAULT_DIR)
	mkdir -p $(NETLIST_BIST_FAULT_DIR)
	sed -e 's/^module bank_slice (/module bank_slice_fault (/' \
		-e '/^ *fakeram_256x64 \\u_bank2\/u_ram_hi\/u_macro /,/;/ s/\.addr_in({[^,]*,/.addr_in({1'"'"'b0,/' \
		$(NETLIST_BIST_SLICE) > $(NETLIST_BIST_FAULT_DIR)/bank_slice_fault.v
	test "$$(grep -c "addr_in({1'b0," $(NETLIST_BIST_FAULT_DIR)/bank_slice_fault.v)" = 1
	sed 's/^\( *\)bank_slice u_slice3 (/\1bank_slice_fault u_slice3 (/' $(NETLIST_BIST_TOP) > $(NETLIST_BIST_FAULT_DIR)/casper_jpu.v
	test "$$(grep -c "bank_slice_fault u_slice3 (" $(NETLIST_BIST_FAULT_DIR)/casper_jpu.v)" = 1
	! $(MAKE) --no-print-directory netlist-bist-build netlist-bist-run NETLIST_BIST_TEST=mbist \
		NETLIST_BIST_DIR=$(NETLIST_BIST_FAULT_DIR)/run NETLIST_BIST_TOP=$(NETLIST_BIST_FAULT_DIR)/casper_jpu.v \
		NETLIST_BIST_EXTRA=$(NETLIST_BIST_FAULT_DIR)/bank_slice_fault.v > $(NETLIST_BIST_FAULT_DIR)/run.log 2>&1
	grep "error: run 1: slice 3 macro 5 (dimension 2, u_ram_hi) fails at address 128" $(NETLIST_BIST_FAULT_DIR)/run.log
	grep "run 1: 1 of 64 macros fail" $(NETLIST_BIST_FAULT_DIR)/run.log
	@echo "NETLIST BIST FAULTS PASS (the check named slice 3 macro 5 failing at address 128)"

# Timed run in Icarus with the slow corner's cell delays of both levels
NETLIST_BIST_SDF_DIR     = $(NETLIST_BIST_DIR)/sdf
NETLIST_BIST_TOP_SPEF   ?= $(basename $(NETLIST_BIST_TOP)).spef
NETLIST_BIST_SLICE_SPEF ?= $(basename $(NETLIST_BIST_SLICE)).spef
NETLIST_BIST_SDF         = $(NETLIST_BIST_SDF_DIR)/casper_jpu_slow.sdf
NETLIST_BIST_LIBERTY     = $(subst $(FLAT_DIR)/liberty/,$(NETLIST_BIST_SDF_DIR)/liberty/,$(call flat_liberty,SS))
NETLIST_BIST_TIMED       = $(NETLIST_BIST_SDF_DIR)/bist_timed_tb.vvp

# Play the timed bench at one period ($(1) ns) into $(2).log
define netlist_bist_play
echo "netlist-bist-sdf: playing the timed bench at $(1) ns"; \
start=$$(date +%s); \
vvp -n $(NETLIST_BIST_TIMED) +period_ns=$(1) +sdf=$(NETLIST_BIST_SDF_DIR)/icarus/casper_jpu_slow.sdf \
	> $(NETLIST_BIST_SDF_DIR)/$(2).log 2>&1; \
echo "netlist-bist-sdf: ran in $$(( $$(date +%s) - start )) s, $$(grep -E '^BENCH (PASS|FAIL)' $(NETLIST_BIST_SDF_DIR)/$(2).log || echo 'no bench verdict')"; \
! grep -m 5 "SDF ERROR\|SDF WARNING" $(NETLIST_BIST_SDF_DIR)/$(2).log
endef

# Write the slow corner's delays of both levels with OpenSTA, turn them into a
# file that Icarus can annotate, and play the timed bench at 1.0 ns, which must
# pass, and at 0.5 ns, which must fail to show that the delays are applied.
# The kit's DFFASRHQNx1 has an ifnone on an edge path, which Icarus refuses, so
# that line is dropped from a copy of the models. No netlist uses the cell.
netlist-bist-sdf: $(NETLIST_BIST_MAPPED)
	@for file in $(NETLIST_BIST_TOP_SPEF) $(NETLIST_BIST_SLICE_SPEF); do \
		test -s $$file || { echo "netlist-bist-sdf: missing input $$file"; exit 1; }; \
	done
	mkdir -p $(NETLIST_BIST_SDF_DIR)
	$(MAKE) --no-print-directory flat-libs FLAT_DIR=$(NETLIST_BIST_SDF_DIR)
	SDF_LIBERTY="$(NETLIST_BIST_LIBERTY)" SDF_TOP_NETLIST=$(NETLIST_BIST_TOP) SDF_SLICE_NETLIST=$(NETLIST_BIST_SLICE) \
		SDF_TOP_SPEF=$(NETLIST_BIST_TOP_SPEF) SDF_SLICE_SPEF=$(NETLIST_BIST_SLICE_SPEF) SDF_SDC=$(FLAT_SDC) \
		SDF_OUT=$(NETLIST_BIST_SDF) sta -no_init -no_splash -threads 1 -exit tests/bist/write_sdf.tcl \
		> $(NETLIST_BIST_SDF_DIR)/write_sdf.log 2>&1 || { tail -20 $(NETLIST_BIST_SDF_DIR)/write_sdf.log; exit 1; }
	grep -A 4 "^Endpoint" $(NETLIST_BIST_SDF_DIR)/write_sdf.log | grep "MET\|VIOLATED" || true
	python3 tests/bist/icarus_sdf.py --kit $(NETLIST_BIST_KIT) --out $(NETLIST_BIST_SDF_DIR)/icarus \
		--sdf $(NETLIST_BIST_SDF) $$(cat $(NETLIST_BIST_MAPPED))
	sed '/ifnone ([a-z]*edge /d' $(NETLIST_BIST_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(NETLIST_BIST_SDF_DIR)/sequential.v
	iverilog -g2012 -gspecify -Tmax -o $(NETLIST_BIST_TIMED) -s bist_timed_tb tests/bist/bist_timed_tb.v \
		tests/bist/bist_monitor.sv $(NETLIST_BIST_COMBINATIONAL) $(NETLIST_BIST_SDF_DIR)/sequential.v $(NETLIST_BIST_MACRO) \
		$(NETLIST_BIST_SDF_DIR)/icarus/casper_jpu.v $(NETLIST_BIST_SDF_DIR)/icarus/bank_slice.v \
		> $(NETLIST_BIST_SDF_DIR)/compile.log 2>&1 || { grep -v "Timing checks are not supported" $(NETLIST_BIST_SDF_DIR)/compile.log | tail -20; exit 1; }
	@$(call netlist_bist_play,1.0,timed)
	python3 tests/bist/check_bist.py $(NETLIST_BIST_SDF_DIR)/timed.log --period 1.0 | tee $(NETLIST_BIST_SDF_DIR)/timed.check; \
		exit $${PIPESTATUS[0]}
	@$(call netlist_bist_play,0.5,timed_fast)
	! python3 tests/bist/check_bist.py $(NETLIST_BIST_SDF_DIR)/timed_fast.log --period 0.5 > $(NETLIST_BIST_SDF_DIR)/timed_fast.check
	grep "error:\|NETLIST BIST FAIL" $(NETLIST_BIST_SDF_DIR)/timed_fast.check | head -8
	@echo "NETLIST BIST SDF PASS (all 64 macros pass at 1.0 ns with the slow corner's cell delays, and the same run fails at 0.5 ns)"
