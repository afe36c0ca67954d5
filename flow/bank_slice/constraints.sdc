# Bank slice constraints (ps, fF)

# Pick the mode
# The flow runs with no SIGNOFF_MODE and leaves scan_en and test_mode free,
# so that shift paths are timed and get hold repair. Sign-off reads one mode
# file per run from the project root.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set period 1000
if {$mode ne "flow"} {
    source flow/bank_slice/mode_$mode.sdc
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM twice as much
# fakeram_256x64 has only a typical view, which stands in for both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drive and load every port like a neighbour's port buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set request_inputs [get_ports -filter "direction == input" req_*]
set request_outputs [get_ports -filter "direction == output" req_*]
set return_inputs [get_ports -filter "direction == input" ret_*]
set return_outputs [get_ports -filter "direction == output" ret_*]
set test_inputs [get_ports {scan_en test_mode}]

# Port budgets
# A budget is the time that the slice may use inside, counted from the mean
# clock arrival at its registers. A bus hop joins the output register of one
# slice to the input register of the next through a channel of about 5 um, so
# the two budgets and the channel share one period, with 10% left to the
# channel. Every bus output comes straight from a flop and needs only its
# clock to output and a buffer. On the request bus, inputs keep 55% inside
# and outputs 35%. On the return bus, inputs keep 65% and outputs 25%,
# because the age compare, ranking and entry select of the return stage lie
# between each ret_in port and its register, and ret_out_ready is used
# without a register. The twin of each return input is a return output
# (ret_out_* for ret_in_*, ret_in_ready for ret_out_ready).
set inside_request_input [expr {0.55 * $period}]
set inside_request_output [expr {0.35 * $period}]
set inside_return_input [expr {0.65 * $period}]
set inside_return_output [expr {0.25 * $period}]
set inside_scan [expr {0.50 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request bus
set_input_delay {*}$outside -max [expr {$period - $inside_request_input}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [expr {$period - $inside_request_output}] $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Return bus
set_input_delay {*}$outside -max [expr {$period - $inside_return_input}] $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max [expr {$period - $inside_return_output}] $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Reset
set_input_delay {*}$outside -max [expr {$period - $inside_request_input}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Slice number
# slice_id comes from a tie cell in the channel and differs between the
# copies, so it is timed as an input that leaves 10% to the channel and the
# rest of the period to the slice.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# Scan ports
set_input_delay {*}$outside -max [expr {$period - $inside_scan}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$period - $inside_scan}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test controls
# scan_en and test_mode stay put through a test session and sign-off holds
# them by case analysis. The flow leaves them free with the whole period
# inside, so that both legs of every scan flop and collar bypass are timed.
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
