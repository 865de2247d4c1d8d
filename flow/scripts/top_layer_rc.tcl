# M8 and M9 carry only supply straps, and the platform gives them no
# resistance, which stops the drop analysis of the final report. The
# values are the kit's extraction rules' for these layers (ohm a square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
