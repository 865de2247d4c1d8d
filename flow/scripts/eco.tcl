# ECO on the final database, timed on sign-off's own parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_report {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the sign-off run's extraction of each corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_report before

# Each net's pins and their places, so that the nets that the repair
# touches can be found afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    lsort $pins
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}

# repair on sign-off's wires; new and resized cells go into the gaps that
# the filler cells leave, and only they move
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# A port whose net reaches logic, not only buffers, gets a buffer at its
# pin that takes all of the net's cells, held against the repairs below.
# Timing and hold repair before the ECO had taken the buffers off or put
# logic beside them on 48 of the top's ports (sign-off's electrical check).
# Tie cells and unread inputs are left alone.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    set kinds [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -regexp $kinds {^TIE}] >= 0 || ![llength [lsearch -all -not -regexp $kinds {^(BUF|HB)}]]} continue
    set box [$port getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -location $place -buffer_name port_buffer]
    set_dont_touch $buffer
    incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# The ECO's margins are its own (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN): the
# flow's hold margin of 10 ps would add buffers on every endpoint that
# sign-off already passes. No repair_design here: slew and load are
# sign-off's electrical check, and on the top's final layout its repair of
# long wires put chains of four small buffers on 77 nets, among them the
# skid's reads into the output words, which then missed by 184 ps where
# they had missed by 38 (top-eco-27).
# the router's own repair settings for the ECO
set tool_settings [env_var_or_empty ECO_TOOL_SETTINGS]
if {$tool_settings ne ""} {
    source $tool_settings
}
set setup_margin [env_var_or_empty ECO_SETUP_MARGIN]
set hold_margin [env_var_or_empty ECO_HOLD_MARGIN]
repair_timing -setup -setup_margin [expr {$setup_margin eq "" ? 0 : $setup_margin}] -verbose
repair_timing -hold -hold_margin [expr {$hold_margin eq "" ? 0 : $hold_margin}] -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# wires of the nets whose pins changed or moved go, and those nets are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# filler cells and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# extraction afresh, for the report and the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
eco_report after
