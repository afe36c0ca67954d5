# Casper-JPU top after ECO 1 (SURVIVORS register, timed ctl_clk phase)

include = ["signoff/casper_jpu.limits.toml", "flow/casper_jpu/bump_sources.toml", "signoff/casper_jpu_common.toml",
           "signoff/casper_jpu_eco1_frozen.toml"]
design = "designs/casper_jpu_eco1.json"
# The top reads eight slices flat in drc and lvs, so every tool gets four times its time-out
patience = 4
# ctl_clk rises on every other rising edge of clk, from the same source. The ECO's
# constraints time the two with a phase of up to 20 ps either way at their ports
# (flow/casper_jpu/eco1_phase.sdc); the register handshake between the AXI4-Lite
# engine and the register file relies on that and has no synchronizer.
related_clocks = [["clk", "ctl_clk"]]

# Start, patched RTL and result
# synth is the patched RTL synthesized with the frozen settings (make eco1-synth).
[files]
synth = "build/casper_jpu/results/asap7/casper_jpu/eco1/1_2_yosys.v"
odb = "build/casper_jpu/results/asap7/casper_jpu/eco1/6_final.odb"
def = "build/casper_jpu/results/asap7/casper_jpu/eco1/6_final.def"
gds = "build/casper_jpu/results/asap7/casper_jpu/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/casper_jpu/constraints.sdc", "flow/casper_jpu/eco1_phase.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/casper_jpu/constraints.sdc", "flow/casper_jpu/eco1_phase.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/casper_jpu/constraints.sdc", "flow/casper_jpu/eco1_phase.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/casper_jpu/constraints.sdc", "flow/casper_jpu/eco1_phase.sdc"]

# ECO 1's own targets: no frozen cell moved or resized, the new and the
# replaced cells of the change, and at most 4% of the top's 30,341 nets
# routed again (runs/casper_jpu/eco_func_1.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1213
