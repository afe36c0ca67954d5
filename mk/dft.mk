# Scan and four-state simulation checks

DFT_DIR          := $(BUILD)/dft
DFT_SLICE_BASE   := $(BUILD)/bank_slice/results/asap7/bank_slice/base
DFT_SLICE_ODB    ?= $(DFT_SLICE_BASE)/3_place.odb
DFT_SLICE_CHAINS ?= $(DFT_SLICE_BASE)/scan_chains.tsv
DFT_SCAN         := python3 tests/dft/scan_sim.py --slice-odb $(DFT_SLICE_ODB) \
	--slice-listing $(DFT_SLICE_CHAINS)
DFT_MAP          := python3 tests/dft/chain_map.py

# The top's shift runs on the databases that the hand-off chain map describes
DFT_TOP_MAP       ?= $(VIEWS_DIR)/casper_jpu/casper_jpu_scan_chains.tsv
DFT_TOP_ODB       ?= $(VIEWS_TOP_ODB)
DFT_TOP_SLICE_ODB ?= $(VIEWS_SLICE_ODB)

.PHONY: dft dft-xstate dft-scan-slice dft-scan-top dft-capture dft-faults dft-map-faults

# Run every check; each is one Icarus process, so -j4 keeps to four threads
dft: dft-xstate dft-scan-slice dft-scan-top dft-capture

# Check that no control output of the RTL is unknown after the minimum resets
dft-xstate:
	python3 tests/dft/xstate_sim.py --out $(DFT_DIR)/xstate

# Shift through both chains of the placed slice
dft-scan-slice:
	$(DFT_SCAN) shift --level slice --out $(DFT_DIR)/scan_slice

# Shift through all 24 chains of the final top with the final slices linked in,
# and hold every flop to its place and inversion in the chain map
dft-scan-top:
	python3 tests/dft/scan_sim.py shift --level top --slice-odb $(DFT_TOP_SLICE_ODB) --top-odb $(DFT_TOP_ODB) \
		--map $(DFT_TOP_MAP) --out $(DFT_DIR)/scan_top

# Capture once through the collar bypasses of the placed slice
dft-capture:
	$(DFT_SCAN) capture --level slice --out $(DFT_DIR)/capture

# Show that each check fails on a bad input: a chain that skips a flop, a bypass
# bit read from its neighbour, and an RTL copy whose ingress skid keeps no reset
dft-faults:
	! $(DFT_SCAN) shift --level slice --out $(DFT_DIR)/fault_scan --break-chain "0 100"
	! $(DFT_SCAN) capture --level slice --out $(DFT_DIR)/fault_capture \
		--move-loads 'u_bank0/u_collar_lo/bypass_data[37]$$_DFF_P_ u_bank0/u_collar_lo/bypass_data[38]$$_DFF_P_'
	rm -rf $(DFT_DIR)/fault_xstate
	mkdir -p $(DFT_DIR)/fault_xstate
	cp -r rtl $(DFT_DIR)/fault_xstate/rtl
	sed -i "/skid_valid <= 1'b0;/d" $(DFT_DIR)/fault_xstate/rtl/stream_skid.v
	! python3 tests/dft/xstate_sim.py --rtl $(DFT_DIR)/fault_xstate/rtl --out $(DFT_DIR)/fault_xstate
	@echo "DFT FAULTS PASS (every check failed on its bad input)"

# Show that the chain map stops on a chain left open, and that the shift
# fails on a map with two flops swapped
dft-map-faults: fault = $(DFT_DIR)/fault_map
dft-map-faults:
	rm -rf $(fault)
	mkdir -p $(fault)
	$(DFT_MAP) --level slice --odb $(DFT_SLICE_ODB) --out $(fault)/bank_slice_scan_chains.tsv
	! $(DFT_MAP) --level slice --odb $(DFT_SLICE_ODB) --out $(fault)/open.tsv \
		--open-flop "$$(awk -F '\t' '$$1 == "flop" && $$2 == 0 && $$3 == 100 {print $$4}' $(fault)/bank_slice_scan_chains.tsv)" \
		> $(fault)/open.log 2>&1
	grep "chain 0 has 0 scan loads after position 100" $(fault)/open.log
	test ! -e $(fault)/open.tsv
	awk -F '\t' -v OFS='\t' 'NR == FNR {if ($$1 == "flop" && $$2 == 0 && ($$3 == 10 || $$3 == 11)) name[$$3] = $$4; next} \
		$$1 == "flop" && $$2 == 0 && $$3 == 10 {$$4 = name[11]} $$1 == "flop" && $$2 == 0 && $$3 == 11 {$$4 = name[10]} {print}' \
		$(fault)/bank_slice_scan_chains.tsv $(fault)/bank_slice_scan_chains.tsv > $(fault)/swapped.tsv
	! cmp -s $(fault)/bank_slice_scan_chains.tsv $(fault)/swapped.tsv
	! $(DFT_SCAN) shift --level slice --map $(fault)/swapped.tsv --out $(fault)/scan
	@echo "DFT MAP FAULTS PASS (the map failed on an open chain, the shift on a wrong map)"
