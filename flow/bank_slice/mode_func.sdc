# Functional mode

set period 1000

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Hold the collar bypasses and reset bypass off
set_case_analysis 0 [get_ports test_mode]
