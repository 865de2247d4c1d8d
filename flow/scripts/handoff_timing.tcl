# Timing model of a level in one mode at one corner, for the hand-off
#
# Only that corner's libraries are loaded: with both, the fast model took
# the slow clock-to-output. The constraints come without set_driving_cell,
# whose delay would otherwise enter every arc of the model.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay in its arcs, so the source
# latency stays with the level above.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
