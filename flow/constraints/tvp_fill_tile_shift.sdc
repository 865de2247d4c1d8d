# Fill tile, scan shift at 200 MHz

# The chip drives core_clk from its shift clock in this mode.
set clock_name shift_clk
set clock_period 5000
set scan_enable 1
source flow/constraints/tvp_fill_tile_common.sdc

# scan ports at 40% of the shift period
set scan_budget [expr {0.40 * $clock_period}]
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
