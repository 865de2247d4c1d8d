# Timing repair on the global route's estimate
#
# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR). Its
# repair_design took routes that pass over the tiles and macros for wires
# to shield by buffering, and on top-route-22 it flagged 68,508 long wires
# and added 183,044 buffers (21.8% of the area), where other layouts of the
# same netlist needed about 10,000. Here only setup and hold misses are
# repaired, with the flow's own margins, and the touched nets are routed
# again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
