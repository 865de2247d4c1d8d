# Timing of a saved stage at the slow and fast corners, with the stage's SDC
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Parasitics as far as the stage has wires: the extracted file of the final
# database, the global routes, else the placement estimate.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {![string match {[1-3]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

set report $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock arrival at the register clock pins, by clock and corner. Clock gates
# drive clocks and are no sinks; skew is the spread of the pins' arrivals.
set file [open $report a]
if {![string match {[1-3]_*} $stage]} {
    set gates {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} { lappend gates [get_full_name $cell] }
    }
    foreach corner {slow fast} {
        set low {}
        set high {}
        set slew 0.0
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_full_name [get_cells -of_objects $pin]] in $gates} continue
            foreach clock [get_property $pin clocks] {
                set name [get_name $clock]
                with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
                if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
                set time [expr {($early + $late) / 2.0}]
                if {![dict exists $low $name] || $time < [dict get $low $name]} { dict set low $name $time }
                if {![dict exists $high $name] || $time > [dict get $high $name]} { dict set high $name $time }
            }
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        dict for {name value} $low {
            puts $file [format "clock %s %s: register latency %.1f to %.1f ps, skew %.1f ps" \
                $name $corner $value [dict get $high $name] [expr {[dict get $high $name] - $value}]]
        }
        puts $file [format "clock pins %s: largest slew %.1f ps" $corner $slew]

        # latches open on the falling edge
        set latches {}
        foreach pin [all_registers -level_sensitive -clock_pins] {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp {\((\S+) v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> name early late]} {
                set period [get_property [get_clocks $name] period]
                lappend latches [expr {($early + $late) / 2.0 - $period / 2.0}]
            }
        }
        if {[llength $latches]} {
            puts $file [format "latches %s: %d, latency %.1f to %.1f ps from the falling edge" $corner \
                [llength $latches] [tcl::mathfunc::min {*}$latches] [tcl::mathfunc::max {*}$latches]]
        }
    }
}

# hold buffers and the threshold-voltage mix of the cells
set total 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set vt [dict create L 0 R 0 SL 0]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set total [expr {$total + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} { dict incr vt $tag }
}
puts $file [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $total}] $total]
puts $file [format "threshold voltages: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
    [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
    [expr {100.0 * [dict get $vt SL] / $cells}] $cells]
close $file
