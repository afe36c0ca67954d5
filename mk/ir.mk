# IR drop in both modes and its split between the levels

IR_SLICE       ?= $(BUILD)/signoff_slice_eco
IR_TOP         ?= $(BUILD)/signoff_top
IR_SLICE_MBIST ?= $(BUILD)/signoff_slice_mbist
IR_TOP_MBIST   ?= $(BUILD)/signoff_top_mbist
IR_TOP_MBIST_CONFIG ?= signoff/casper_jpu_mbist.toml
IR_THREADS     ?= 3

.PHONY: ir-mbist-slice ir-mbist-top ir-split ir-maps

# Measure power and IR drop with the BIST running
# Only these two checks are run, because everything else is the main
# configuration's. A whole mbist run of the slice would also be taken as the
# slice's own run when the top looks up each slice's power, being the newest.
ir-mbist-slice:
	signoff run signoff/bank_slice_mbist.toml --only power,ir -j $(IR_THREADS) --out $(IR_SLICE_MBIST)

ir-mbist-top:
	signoff run $(IR_TOP_MBIST_CONFIG) --only power,ir -j $(IR_THREADS) --out $(IR_TOP_MBIST)

# Add each rail's slice and top drops in func and mbist against 3%
ir-split:
	python3 flow/ir_split.py --func $(IR_SLICE) $(IR_TOP) --mbist $(IR_SLICE_MBIST) $(IR_TOP_MBIST)

# Draw each level's drop map in both modes, coloured up to the level's own limit
IR_SUPPLY_V ?= 0.7
ir_limit = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' $(1))
ir_map = klayout -zz -r flow/ir_map.py -rd run_dir=$(1) -rd die_report=$(2)/report.json \
	-rd supply_volts=$(IR_SUPPLY_V) -rd limit_pct=$(3) -rd tile_um=$(4) -rd image_width=$(5) -rd out=$(6)

ir-maps:
	$(call ir_map,$(IR_SLICE),$(IR_SLICE),$(call ir_limit,signoff/bank_slice.limits.toml),1.0,800,runs/bank_slice/ir_func.png)
	$(call ir_map,$(IR_SLICE_MBIST),$(IR_SLICE),$(call ir_limit,signoff/bank_slice.limits.toml),1.0,800,runs/bank_slice/ir_mbist.png)
	$(call ir_map,$(IR_TOP),$(IR_TOP),$(call ir_limit,signoff/casper_jpu.limits.toml),2.0,400,runs/casper_jpu/ir_func.png)
	$(call ir_map,$(IR_TOP_MBIST),$(IR_TOP),$(call ir_limit,signoff/casper_jpu.limits.toml),2.0,400,runs/casper_jpu/ir_mbist.png)
