# A mode's constraints with 10 ns of setup uncertainty, which no path can meet
source $::env(CHECKS_BASE_SDC)
set_clock_uncertainty -setup 10000 [all_clocks]
