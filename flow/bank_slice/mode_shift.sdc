# Scan shift mode

set period 10000

# Hold every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# Hold the collar bypasses and reset bypass on, as on the tester
set_case_analysis 1 [get_ports test_mode]
