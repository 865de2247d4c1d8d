# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
#
# The make include tools/tools.mk sets these in the environment:
#   SYNTH_TOP        top module
#   SYNTH_FILE_LIST  RTL files, one a line (made from the level's design.json)
#   SYNTH_INCLUDE    include folders (may be empty)
#   SYNTH_BLACKBOXES modules left as instances, such as a hardened block
#   SYNTH_LIBS       slow-corner Liberty of the cells, LVT, RVT and SLVT
#   SYNTH_MACRO_LIBS Liberty of the macros, read last (may be empty)
#   SYNTH_LEFS       technology and cell LEF, for the wire estimate
#   SYNTH_RC_TCL     the platform's wire values
#   SYNTH_DONT_USE   cells that synthesis must not choose
#   SYNTH_SDC        constraints
#   SYNTH_OUT        folder for the netlist and reports
#   SYNTH_THREADS    threads

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count [env_or SYNTH_THREADS 4]

# libraries: cells first, since the first sets the units, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib [env_or SYNTH_MACRO_LIBS {}] { read_liberty $lib }
set_dont_use [env_or SYNTH_DONT_USE {}]
foreach lef [env_or SYNTH_LEFS {}] { read_lef $lef }
if {[env_or SYNTH_RC_TCL ""] ne ""} { flow_source $::env(SYNTH_RC_TCL) }

# Registers keep their names and their polarity, and constant or equal ones
# stay, so that sign-off's RTL check and the equivalence checker pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list
set rtl_options {}
foreach dir [env_or SYNTH_INCLUDE {}] { lappend rtl_options -include $dir }
foreach module [env_or SYNTH_BLACKBOXES {}] { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options {*}$files

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL instantiates its clock gates. Some are enabled for good (test
# enable tied high in a mode), and only dont_touch keeps those.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort [env_or SYNTH_EFFORT medium]

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

# cells, flops, area and Vt shares
# The scan swap replaces DFFHQNxN by SDFHxN after the floorplan, so the
# area that the swap adds is counted here for sizing the core.
set vt_names {L LVT R RVT SL SLVT}
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
set total_area 0.0
set cell_count 0
set swap_area 0.0
set flop_count 0
set gate_count 0
set flops [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    # a black box has no area of its own
    if {$area eq ""} { set area 0.0 }
    incr cell_count
    set total_area [expr {$total_area + $area}]
    set vt other
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} { set vt [dict get $vt_names $tag] }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    if {[string match ICG* $master]} { incr gate_count }
    if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_.*)$} $master -> size suffix]} {
        incr flop_count
        dict incr flops $master
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        incr flop_count
        dict incr flops $master
    }
}
dict for {master count} $flops {
    if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_.*)$} $master -> size suffix]} {
        set twin [get_lib_cells SDFHx${size}${suffix}]
        set own [get_lib_cells $master]
        set swap_area [expr {$swap_area + $count * ([get_property $twin area] - [get_property $own area])}]
    }
}

set report [open $out/summary.txt w]
puts $report "# synthesis summary of $top"
puts $report [format "cells %d" $cell_count]
puts $report [format "area_um2 %.3f" $total_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "clock_gates %d" $gate_count]
puts $report [format "scan_swap_area_um2 %.3f" $swap_area]
puts $report [format "area_after_swap_um2 %.3f" [expr {$total_area + $swap_area}]]
foreach vt {LVT RVT SLVT other} {
    set count [dict get $counts $vt]
    puts $report [format "vt_%s_cells %d" $vt $count]
    puts $report [format "vt_%s_pct %.1f" $vt [expr {$cell_count ? 100.0 * $count / $cell_count : 0}]]
    puts $report [format "vt_%s_area_pct %.1f" $vt [expr {$total_area > 0 ? 100.0 * [dict get $areas $vt] / $total_area : 0}]]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
dict for {master count} $flops { puts $report [format "flop %s %d" $master $count] }
close $report
