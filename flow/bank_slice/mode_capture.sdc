# Scan capture mode

set period 10000

# Hold the scan flops on their functional inputs for the capture cycle
set_case_analysis 0 [get_ports scan_en]

# Hold the collar bypasses and reset bypass on, so that capture through them is timed
set_case_analysis 1 [get_ports test_mode]
