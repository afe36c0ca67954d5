# Casper-JPU top, sign-off settings of every top configuration

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "bank_slice"
lef = "build/casper_jpu/abstract/bank_slice.lef"
lib = { slow = "build/casper_jpu/abstract/bank_slice_slow.lib", fast = "build/casper_jpu/abstract/bank_slice_fast.lib", typical = "build/casper_jpu/abstract/bank_slice_typ.lib" }
gds = "build/bank_slice/results/asap7/bank_slice/eco/6_final.gds"
report = "build/signoff_slice_eco/report.json"

# The capture cycle runs on the tester's shift clock, both clocks at 10 ns.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in ahead of the floorplan and stitched into chains after global placement"

# Ports outside the locked budgets. They carry no data in the mode named, or
# are clocks and resets, and get the same driver and load as the rest.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Code that no input reaches
[[coverage.exclude]]
module = "register_file"
text = ["default: begin"]
reason = "The state register holds only the six named codes, because reset loads STATE_IDLE and every arm assigns a named code. Codes 6 and 7 never occur."

[[coverage.exclude]]
module = "slice_registers"
text = ["end else if (reg_addr[2:0] == 3'd1) begin", "end else if (reg_addr == BIST_CONTROL) begin"]
reason = "The register file sends a slice only the word addresses 16d to 16d+9, 0x40 to 0x47 and 0x48. The unused words 16d+10 to 16d+15 and 0x49 to 0x7F never reach a slice, so these else arms are never taken."

# Ports that the specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "The AXI4-Lite port answers only OKAY (0) and SLVERR (2) (doc/interface.rst), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "Addresses are byte addresses of 32-bit words and bits [1:0] are ignored (doc/interface.rst, Registers)."

[[allow]]
what = "unread_input"
names = ["in_tkeep[1]", "in_tkeep[2]", "in_tkeep[3]", "in_tkeep[4]", "in_tkeep[5]", "in_tkeep[6]", "in_tkeep[7]", "in_tkeep[9]", "in_tkeep[10]", "in_tkeep[11]", "in_tkeep[12]", "in_tkeep[13]", "in_tkeep[14]", "in_tkeep[15]"]
reason = "Bit 8r of in_tkeep marks fact row r present and the other bits are ignored (doc/interface.rst, Probe stream)."

# Resets and scan ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func", "mbist"]
reason = "rst_n is sampled by the core domain's two-stage reset synchronizer (reset_sync), whose second stage feeds the AXI4-Lite engine; the core logic's synchronous reset follows two clk flops later."

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_control_reset.stage1"]
modes = ["func", "mbist"]
reason = "ctl_rst_n is sampled by the control domain's two-stage reset synchronizer (reset_sync), whose second stage is the control logic's synchronous reset."

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["capture", "shift"]
reason = "With test_mode at 1 the reset synchronizers are bypassed so that the tester drives both resets directly; it holds them inactive through shift and capture."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "A slice takes scan_in only while scan_en is 1; in func and mbist scan_en is held at 0, so the scan inputs reach no register."
