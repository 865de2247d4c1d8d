# Clock skew at the registers and slew on the clock tree, one mode and one corner a session

# The design is read as flat_timing.tcl reads it, with the same environment.
# CLOCK_SKEW_BLOCK_PS bounds the skew inside a block (or at a block's own
# level) and CLOCK_SKEW_FLAT_PS the skew across the hierarchy.
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set block_limit [flat_env CLOCK_SKEW_BLOCK_PS]
set flat_limit [flat_env CLOCK_SKEW_FLAT_PS]
set tag ${mode}_$corner
set failed {}

# slew limits on clock paths, as the SDC left them
set written [file join $out $tag.clock.sdc]
write_sdc $written
set limits {}
set file [open $written]
foreach line [split [read $file] "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {\s(-?[0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
        flat_fail "unparsed line of the written constraints: $line"
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $file

# Every pin of the clock network, from the clock sources to the register
# and macro clock pins: tree buffers and inverters, gates and muxes.
set sources {}
foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
set clock_pins {}
set network {}
foreach pin [get_fanout -from $sources -flat] {
    if {[get_property $pin is_port]} continue
    lappend clock_pins $pin
    dict set network [get_full_name $pin] 1
}
if {![llength $clock_pins]} { flat_fail "no clock network in $mode" }
set worst_slew 0.0
set worst_pin ""
set over 0
set report [open [file join $out $tag.clock.rpt] w]
puts $report "Clock network of $top, mode $mode, corner $corner: pin, clocks, slew (ps), limit (ps)"
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set limit ""
    foreach name $names {
        if {[dict exists $limits $name]} {
            set value [dict get $limits $name]
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
        puts $report [format "%s %s %.2f %.2f OVER" [get_full_name $pin] $names $slew $limit]
    }
}
puts [format "FIGURE clock_pins_%s %d" $tag [llength $clock_pins]]
puts [format "FIGURE clock_slew_max_%s_ps %.2f" $tag $worst_slew]
puts "NOTE worst clock slew at $worst_pin"
if {[dict size $limits]} {
    puts [format "FIGURE clock_slew_limit_%s_ps %.2f" $tag [tcl::mathfunc::min {*}[dict values $limits]]]
    puts [format "FIGURE clock_slew_over_%s %d" $tag $over]
    if {$over} { lappend failed "$over clock pins over the slew limit" }
} else {
    puts "NOTE the SDC of $mode sets no clock-path slew limit"
}

# Register clock pins with their latency, midway between early and late.
# Clock gates, whose outputs are clocks, and macros are no sinks.
set skip {}
if {[info exists ::env(CLOCK_SKIP_CELLS)]} { set skip $::env(CLOCK_SKIP_CELLS) }
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $master]} { set skipped 1 }
    }
    if {$skipped} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[dict exists $network [get_full_name $output]]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
    dict lappend sinks [get_name [lindex $clocks 0]] [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
}
if {![dict size $sinks]} { flat_fail "no register is clocked in $mode" }

proc spread {entries} {
    set low ""
    set high ""
    foreach entry $entries {
        set time [lindex $entry 1]
        if {$low eq "" || $time < $low} { set low $time }
        if {$high eq "" || $time > $high} { set high $time }
    }
    return [expr {$high - $low}]
}

dict for {clock entries} $sinks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        puts "NOTE skew of $clock not judged: it has [llength $sources] source pins"
        continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} $clock _]
    if {![dict size $block_instances]} {
        set skew [spread $entries]
        puts [format "FIGURE clock_skew_%s_%s_ps %.2f" $name $tag $skew]
        if {$skew > $block_limit} { lappend failed "skew of $clock $skew ps over $block_limit" }
        continue
    }

    # each copy of each block, then all registers together
    dict for {module instances} $block_instances {
        foreach instance $instances {
            set prefix "[get_full_name $instance]/"
            set inside {}
            foreach entry $entries {
                if {[string first $prefix [lindex $entry 0]] == 0} { lappend inside $entry }
            }
            if {![llength $inside]} continue
            set skew [spread $inside]
            set label [regsub -all {[^A-Za-z0-9_]} [get_full_name $instance] _]
            puts [format "FIGURE clock_skew_%s_%s_%s_ps %.2f" $name $label $tag $skew]
            if {$skew > $block_limit} {
                lappend failed "skew of $clock in [get_full_name $instance] $skew ps over $block_limit"
            }
        }
    }
    set skew [spread $entries]
    puts [format "FIGURE clock_flat_skew_%s_%s_ps %.2f" $name $tag $skew]
    if {$skew > $flat_limit} { lappend failed "skew of $clock across the hierarchy $skew ps over $flat_limit" }
}
close $report

if {[llength $failed]} {
    puts "MISS [join $failed {, }]"
    puts "CHECK clock_report $tag FAIL"
    exit 1
}
puts "CHECK clock_report $tag PASS"
exit 0
