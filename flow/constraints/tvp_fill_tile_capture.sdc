# Fill tile, at-speed capture

# The tile has no test-mode register of its own: capture differs from the
# functional mode only in what the top drives onto the tile's ports.
set clock_name core_clk
set clock_period 680
set scan_enable 0
source flow/constraints/tvp_fill_tile_common.sdc

# scan ports
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
