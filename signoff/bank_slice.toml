include = "signoff/bank_slice.limits.toml"
design = "designs/bank_slice.json"

[files]
synth = "build/bank_slice/results/asap7/bank_slice/base/1_2_yosys.v"
odb = "build/bank_slice/results/asap7/bank_slice/eco/6_final.odb"
def = "build/bank_slice/results/asap7/bank_slice/eco/6_final.def"
gds = "build/bank_slice/results/asap7/bank_slice/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/bank_slice/constraints.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bank_slice/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bank_slice/constraints.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bank_slice/constraints.sdc"]

# The capture cycle runs on the shift clock of the tester.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in ahead of the floorplan and stitched into two chains after global placement"

# Port budgets, which the top meets at every copy of the slice. On the
# request bus inputs keep 55% of the period inside the slice and outputs 35%.
# The return bus keeps 65% inside on its inputs and 25% on its outputs,
# because the return stage compares, ranks and selects between each ret_in
# port and its register and uses ret_out_ready without one, while every bus
# output comes straight from a flop. The other 10% of a bus hop is the 5 um
# channel between slices. slice_id comes from a tie in the channel, and
# scan_en and test_mode hold still through a test session.
[[timing.port]]
name = "req_*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ret_*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 75.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "slice_id*"
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Code that the top's register file never reaches
[[coverage.exclude]]
module = "slice_registers"
text = ["end else if (reg_addr[2:0] == 3'd1) begin", "end else if (reg_addr == BIST_CONTROL) begin"]
reason = "The top's register file sends a slice only the word addresses 16d to 16d+9, 0x40 to 0x47 and 0x48, so in the design's bench, which alone binds at a release, these else arms are never taken. They are taken at the unused words 16d+10 to 16d+15 and 0x49 to 0x7F, which only the slice's own bench sends."

# The slice's own bench drives one bank_slice at its ports. It reads back
# BIST_CONTROL and unmapped words, which the top's register file never reads.
[[extra_bench]]
top = "bank_slice_tb"
files = ["tb/bank_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=registers +slice=0 +seed=1",
    "+test=registers +slice=3 +seed=2",
    "+test=bist +slice=7 +seed=3",
    "+test=bist +slice=3 +seed=4"
]
