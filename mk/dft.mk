# Scan and four-state simulation checks

DFT_DIR          := $(BUILD)/dft
DFT_SLICE_BASE   := $(BUILD)/bank_slice/results/asap7/bank_slice/base
DFT_SLICE_ODB    ?= $(DFT_SLICE_BASE)/3_place.odb
DFT_SLICE_CHAINS ?= $(DFT_SLICE_BASE)/scan_chains.tsv
DFT_TOP_ODB      ?= $(BUILD)/casper_jpu/results/asap7/casper_jpu/base/3_place.odb
DFT_SCAN         := python3 tests/dft/scan_sim.py --slice-odb $(DFT_SLICE_ODB) \
	--slice-listing $(DFT_SLICE_CHAINS) --top-odb $(DFT_TOP_ODB)

.PHONY: dft dft-xstate dft-scan-slice dft-scan-top dft-capture dft-faults

# Run every check; each is one Icarus process, so -j4 keeps to four threads
dft: dft-xstate dft-scan-slice dft-scan-top dft-capture

# Check that no control output of the RTL is unknown after the minimum resets
dft-xstate:
	python3 tests/dft/xstate_sim.py --out $(DFT_DIR)/xstate

# Shift through both chains of the placed slice
dft-scan-slice:
	$(DFT_SCAN) shift --level slice --out $(DFT_DIR)/scan_slice

# Shift through all 24 chains of the placed top with the placed slices linked in
dft-scan-top:
	$(DFT_SCAN) shift --level top --out $(DFT_DIR)/scan_top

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
