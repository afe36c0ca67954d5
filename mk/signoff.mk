# Rebuild and sign-off of both levels

SIGNOFF_ALL     := flow/signoff_all.sh $(BUILD)/signoff_all
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_THREADS := 8

# Build the top on the slice layout that the slice's sign-off names
SIGNOFF_SLICE_ODB      = $(call views_files,signoff/bank_slice.toml,odb)
SIGNOFF_SLICE_VARIANT  = $(notdir $(patsubst %/,%,$(dir $(SIGNOFF_SLICE_ODB))))
SIGNOFF_SLICE_STAGE    = $(basename $(notdir $(SIGNOFF_SLICE_ODB)))
SIGNOFF_TOP_ODB        = $(call views_files,signoff/casper_jpu.toml,odb)
SIGNOFF_MAKE          := make --no-print-directory

.PHONY: signoff

# Threads of each step. The top is routed on 11, as its signed-off route was
# (runs/casper_jpu/route_2.rst), since the router's result depends on the
# thread count. Steps that run side by side share the 15 cores.
SIGNOFF_TOP_THREADS  := 11
SIGNOFF_SIDE_THREADS := 4
# The top's ECO runs alone, so it takes most of the cores: its reroutes pass
# over the whole die. The top's sign-off runs beside ECO 1's build, which is
# the longer step, so it takes what ECO 1 leaves.
SIGNOFF_ECO_THREADS  := 14
SIGNOFF_TOP_SIGNOFF_THREADS := 6
# ECO 1 is built beside the release top's sign-off and last checks, which run
# one after another; ECO 1 is then signed off beside the netlist BIST run.
SIGNOFF_ECO1_THREADS := 8
SIGNOFF_ECO1_SIGNOFF_THREADS := 8

# Rebuild both levels to GDS, sign them off, then run the own checks and the views
# Each step runs as long as the steps that build its inputs passed, so that one
# run shows every failure. The steps call make by name rather than through
# $(MAKE), so that make -n signoff lists them without running any. Steps on one
# recipe line run side by side, and every step that they need has ended on an
# earlier line. The slice's sign-off ends before the top's, which reads each
# slice's power from the newest whole slice run, and before the top's ECO,
# which times both levels flat on the slice's signed-off netlist and
# parasitics; the MBIST IR runs come after both.
# The top's scan shift comes after the views, because it checks the chain map
# that the views hold.
# ECO 1 starts from the release top's ECO database. Its build takes about two
# hours, so the release top's sign-off and the release's last checks run beside
# it, one after another, which keeps the machine's memory within bounds (ECO 1's
# routes take up to 16 GB, and the flat timing runs two sessions of about 10 GB).
# ECO 1's sign-off then runs beside the netlist BIST run, which needs only ECO
# 1's netlist, and ECO 1's own checks come last.
signoff:
	$(SIGNOFF_ALL) begin
	$(SIGNOFF_ALL) step slice-final -- $(SIGNOFF_MAKE) slice-final SLICE_THREADS=$(SIGNOFF_THREADS)
	$(SIGNOFF_ALL) step slice-eco slice-final -- $(SIGNOFF_MAKE) slice-eco & \
	{ $(SIGNOFF_ALL) step dft-scan-slice slice-final -- $(SIGNOFF_MAKE) dft-scan-slice; \
	  $(SIGNOFF_ALL) step dft-capture slice-final -- $(SIGNOFF_MAKE) dft-capture; \
	  $(SIGNOFF_ALL) step dft-xstate -- $(SIGNOFF_MAKE) dft-xstate; \
	  $(SIGNOFF_ALL) step cases-check -- $(SIGNOFF_MAKE) cases-check; } & \
	wait
	$(SIGNOFF_ALL) step top-abstract slice-eco -- $(SIGNOFF_MAKE) top-abstract TOP_THREADS=$(SIGNOFF_THREADS) \
		TOP_SLICE_STAGE=$(SIGNOFF_SLICE_STAGE) TOP_SLICE_VARIANT=$(SIGNOFF_SLICE_VARIANT)
	$(SIGNOFF_ALL) step top-final top-abstract -- $(SIGNOFF_MAKE) top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS) & \
	{ $(SIGNOFF_ALL) step signoff-slice slice-eco -- signoff run signoff/bank_slice.toml -j $(SIGNOFF_SIDE_THREADS) \
		--out $(BUILD)/signoff_slice_eco; \
	  $(SIGNOFF_ALL) step slice-check-final slice-eco -- $(SIGNOFF_MAKE) slice-check-final; } & \
	wait
	$(SIGNOFF_ALL) step top-eco top-final -- $(SIGNOFF_MAKE) top-eco TOP_ECO_THREADS=$(SIGNOFF_ECO_THREADS)
	$(SIGNOFF_ALL) step top-bumps top-eco -- env TOP_BUMP_ODB=$(abspath $(SIGNOFF_TOP_ODB)) \
		$(SIGNOFF_MAKE) top-bumps TOP_THREADS=$(SIGNOFF_THREADS)
	$(SIGNOFF_ALL) step eco1 top-eco -- $(SIGNOFF_MAKE) eco1 ECO1_THREADS=$(SIGNOFF_ECO1_THREADS) & \
	{ $(SIGNOFF_ALL) step top-check-final top-eco -- $(SIGNOFF_MAKE) top-check-final; \
	  $(SIGNOFF_ALL) step top-clocks --pending top_clock_balance 'FAIL, [0-9]+ bounds? missed' top-eco -- $(SIGNOFF_MAKE) top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=eco; } & \
	{ $(SIGNOFF_ALL) step signoff-top top-eco top-bumps -- signoff run signoff/casper_jpu.toml \
		-j $(SIGNOFF_TOP_SIGNOFF_THREADS) --out $(BUILD)/signoff_top; \
	  $(SIGNOFF_ALL) step ir-mbist-slice slice-eco -- $(SIGNOFF_MAKE) ir-mbist-slice IR_THREADS=$(SIGNOFF_SIDE_THREADS); \
	  $(SIGNOFF_ALL) step ir-mbist-top top-eco top-bumps -- $(SIGNOFF_MAKE) ir-mbist-top IR_THREADS=$(SIGNOFF_SIDE_THREADS); \
	  $(SIGNOFF_ALL) step ir-split -- $(SIGNOFF_MAKE) ir-split; \
	  $(SIGNOFF_ALL) step flat-timing slice-eco top-eco -- $(SIGNOFF_MAKE) flat-timing FLAT_JOBS=2; \
	  $(SIGNOFF_ALL) step views slice-eco top-eco -- $(SIGNOFF_MAKE) views; \
	  $(SIGNOFF_ALL) step dft-scan-top slice-eco top-eco views -- $(SIGNOFF_MAKE) dft-scan-top \
		DFT_TOP_ODB=$(SIGNOFF_TOP_ODB) DFT_TOP_SLICE_ODB=$(SIGNOFF_SLICE_ODB); } & \
	wait
	$(SIGNOFF_ALL) step signoff-eco1 eco1 signoff-slice -- signoff run signoff/casper_jpu_eco1.toml \
		-j $(SIGNOFF_ECO1_SIGNOFF_THREADS) --out $(BUILD)/signoff_top_eco1 & \
	$(SIGNOFF_ALL) step netlist-bist eco1 -- $(SIGNOFF_MAKE) netlist-bist \
		NETLIST_BIST_BENCH=$(ECO1_SRC)/tb/casper_jpu_tb.sv NETLIST_BIST_CASES=$(ECO1_SRC)/tests/cases & \
	{ $(SIGNOFF_ALL) step eco1-check-final eco1 -- $(SIGNOFF_MAKE) eco1-check-final; \
	  $(SIGNOFF_ALL) step eco1-clocks eco1 -- $(SIGNOFF_MAKE) eco1-clocks; } & \
	wait
	{ $(SIGNOFF_ALL) step eco1-ir signoff-eco1 ir-mbist-slice -- $(SIGNOFF_MAKE) eco1-ir IR_THREADS=$(SIGNOFF_SIDE_THREADS); \
	  $(SIGNOFF_ALL) step eco1-crossings signoff-eco1 -- $(SIGNOFF_MAKE) eco1-crossings; } & \
	$(SIGNOFF_ALL) step eco1-flat-timing signoff-eco1 -- $(SIGNOFF_MAKE) eco1-flat-timing FLAT_JOBS=2 & \
	{ $(SIGNOFF_ALL) step eco1-views signoff-eco1 views -- $(SIGNOFF_MAKE) eco1-views; \
	  $(SIGNOFF_ALL) step eco1-scan eco1-views -- $(SIGNOFF_MAKE) eco1-scan; } & \
	wait
	$(SIGNOFF_ALL) end $(SIGNOFF_SUMMARY)
