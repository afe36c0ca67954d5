# Casper-JPU clock phase allowance (ps)

# ctl_clk may reach its port up to 20 ps before or after clk in every mode. An
# inter-clock uncertainty replaces the clocks' own 30 ps setup and 8 ps hold on
# the paths between them, so each value below carries both.

# Charge 20 ps on setup into ctl_clk, for a ctl_clk edge that leads
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks ctl_clk]
# Charge 20 ps on hold into ctl_clk, for a ctl_clk edge that lags
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks ctl_clk]

# Charge 20 ps on setup into clk, for a ctl_clk edge that lags
set_clock_uncertainty -setup 50 -from [get_clocks ctl_clk] -to [get_clocks clk]
# Charge 20 ps on hold into clk, for a ctl_clk edge that leads
set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks clk]
