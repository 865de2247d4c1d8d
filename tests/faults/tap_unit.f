rtl/tvp_pkg.sv
rtl/tvp_sync.sv
rtl/tvp_reset_sync.sv
rtl/tvp_tap.sv
tb/unit/tvp_tap_tb.sv
