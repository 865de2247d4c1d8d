# Fill tile, for placement and repair: functional and shift clocks together

set clock_name core_clk
set clock_period 680
set scan_enable ""
source flow/constraints/tvp_fill_tile_common.sdc

# shift clock on the same port, so that one session repairs both modes
create_clock -name shift_clk -period 5000 -add [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# The chip runs either the core clock or the shift clock on core_clk,
# never both, so no path is timed from one to the other.
set_clock_groups -physically_exclusive -group core_clk -group shift_clk

# scan enable and scan ports at 40% of the shift period
set shift_outside [at_mean_arrival shift_clk]
set scan_budget 2000
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift_outside -max $scan_budget $scan_ports_in
set_input_delay {*}$shift_outside -min 0 $scan_ports_in
set_output_delay {*}$shift_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0 [get_ports scan_out*]

# The functional modes hold the scan outputs to the functional budget too,
# and the lockup latch launches them on the falling edge, half a cycle late.
set_output_delay {*}$outside -max $port_budget -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
