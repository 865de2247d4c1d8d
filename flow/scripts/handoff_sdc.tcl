# One mode's constraints as they apply to a level's final layout, for the
# hand-off: port budgets against the layout's clock arrival, drivers, loads
# and case analysis, written out without the sourced helpers
read_db $::env(HANDOFF_ODB)

define_corners slow fast
# the top's core reset bound takes the latest corner's arrival when several
# are loaded, and names them as the flow does
set ::env(CORNERS) {slow fast}
foreach lib $::env(HANDOFF_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(HANDOFF_FAST_LIBS) { read_liberty -corner fast $lib }
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
