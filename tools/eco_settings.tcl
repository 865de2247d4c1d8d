# Repair settings of the ECO stage, sourced by flow/scripts/eco.tcl.
# On the top's final layout the repair stopped where its default price of
# area for period ended it, with the projection's first stage 65 ps short;
# area counts for little in an ECO, so it may go on at a higher price and
# with more rounds, and closes what it can reach.
set_opt_config -area_per_period 30 -close_reachable 1 -effort high
