# Tahoma-TVP top, scan shift at 200 MHz

# shift_clk drives core_clk, fabric_clk and jtag_tck, so every domain
# shifts on one clock and the chains need no clock mux.
set mode shift
source flow/constraints/tahoma_tvp_common.sdc
