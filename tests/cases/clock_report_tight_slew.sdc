# A mode's constraints with a clock-path slew limit of 1 ps, which no tree can meet
source $::env(CHECKS_BASE_SDC)
set_max_transition -clock_path 1 [all_clocks]
