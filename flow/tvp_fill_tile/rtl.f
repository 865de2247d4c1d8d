# Fill tile RTL, for synthesis where no design.json gives the list
rtl/tvp_pkg.sv
rtl/tvp_clock_gate.sv
rtl/tvp_lane.sv
rtl/tvp_fill_tile.sv
