include = ["signoff/casper_jpu.limits.toml", "flow/casper_jpu/bump_sources.toml", "signoff/casper_jpu_common.toml"]
design = "designs/casper_jpu.json"
# The top reads eight slices flat in drc and lvs, so every tool gets four times its time-out
patience = 4
# ctl_clk rises on every other rising edge of clk, from the same source, and the SDC times
# the two together (doc/plan.rst, Clocks and modes); the register handshake between the AXI4-Lite
# engine and the register file relies on that and has no synchronizer.
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/casper_jpu/results/asap7/casper_jpu/eco/1_2_yosys.v"
odb = "build/casper_jpu/results/asap7/casper_jpu/eco/6_final.odb"
def = "build/casper_jpu/results/asap7/casper_jpu/eco/6_final.def"
gds = "build/casper_jpu/results/asap7/casper_jpu/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/casper_jpu/constraints.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/casper_jpu/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/casper_jpu/constraints.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/casper_jpu/constraints.sdc"]
