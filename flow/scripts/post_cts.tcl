# Timing repair on the built clock tree
#
# Port budgets count from the tree's mean arrival at the registers, which
# exists only now, so the constraints are read again before the repair.
# The flow has dropped SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
