# Top, ahead of the flow's final report
#
# M8 and M9 carry only supply straps, and the platform gives them no
# resistance, which stops the drop analysis of the final report. The
# values are the kit's extraction rules' for these layers (ohm a square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction refuses a layout with shorts (12,817 nets touched another in
# top-route-2). Where the router's report lists shorts, the final report
# takes global-route estimates instead, and says so; sign-off extracts the
# layout for itself.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
    error "top final report: $drc_report is missing"
}
set shorts 0
set handle [open $drc_report]
while {[gets $handle line] >= 0} {
    if {[string match "violation type: *Short*" $line]} { incr shorts }
}
close $handle
if {$shorts > 0} {
    puts "top final report: the router's report lists $shorts shorts, so this report's parasitics are global-route estimates"
    unset -nocomplain ::env(RCX_RULES)
}
