# Setup and hold of a saved stage in one sign-off mode, with that mode's SDC
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {![string match {[1-3]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

# worst slack first, then the worst paths of each group
set report $::env(REPORT_FILE)
set file [open $report w]
puts $file "mode $::env(MODE_NAME), stage $stage"
close $file
# over both corners loaded: setup binds at the slow one, hold at the fast one
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 >> $report
