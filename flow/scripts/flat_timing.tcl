# Flat timing across the hierarchy, one mode and one corner a session (see tests/README.rst)

proc flat_fail {message} {
    puts "ERROR $message"
    exit 2
}

proc flat_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        flat_fail "$name is not set"
    }
    return [string trim $::env($name)]
}

set levels [flat_env FLAT_LEVELS]
if {[llength $levels] < 2 || [llength $levels] % 2} {
    flat_fail "FLAT_LEVELS must hold pairs of module and folder: $levels"
}
set spef_name [flat_env FLAT_SPEF]
set mode [flat_env FLAT_MODE]
set corner [flat_env FLAT_CORNER]
set role [flat_env FLAT_ROLE]
set sdc_file [flat_env FLAT_SDC]
set out [flat_env FLAT_OUT]
file mkdir $out

# libraries
foreach lib [flat_env FLAT_LIBS] {
    if {![file readable $lib]} { flat_fail "missing Liberty $lib" }
    read_liberty $lib
}
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps} $units]} {
    flat_fail "the first Liberty does not set a time unit of 1 ps:\n$units"
}

# netlists, blocks first so that the top links to them
set top [lindex $levels 0]
set top_dir [lindex $levels 1]
set blocks [lrange $levels 2 end]
foreach {module dir} [concat $blocks [list $top $top_dir]] {
    set netlist [file join $dir layout final.v]
    set spef [file join $dir parasitics $spef_name.spef]
    foreach file [list $netlist $spef] {
        if {![file readable $file]} { flat_fail "missing $file" }
    }
    read_verilog $netlist
}
link_design $top

# each copy of a block by its module name
set block_instances {}
foreach {module dir} $blocks {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $module"]
    if {![llength $instances]} { flat_fail "no instance of $module under $top" }
    dict set block_instances $module $instances
}

proc read_parasitics {} {
    global top_dir spef_name blocks block_instances
    read_spef [file join $top_dir parasitics $spef_name.spef]
    foreach {module dir} $blocks {
        foreach instance [dict get $block_instances $module] {
            read_spef -path [get_full_name $instance] [file join $dir parasitics $spef_name.spef]
        }
    }
}
read_parasitics

# constraints as sign-off reads them, behind a built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
if {![file readable $sdc_file]} { flat_fail "missing $sdc_file" }
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# The SDC's set_load comes after the first read, and is timed right only
# once the parasitics are read again.
read_parasitics

# A driver without parasitics on a net with loads means a folder or
# instance that did not match.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set listing 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial > 0} { flat_fail "$partial drivers are partly without parasitics" }
        set listing 0
        continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        # a port: its net carries the port's name
        set pin [get_ports -quiet [string trim $line]]
        if {$pin eq ""} { flat_fail "unparsed line of the annotation report: $line" }
        set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend missing [string trim $line] }
}
if {![info exists count]} { flat_fail "no summary in the annotation report" }
if {[llength $missing]} {
    flat_fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

if {[info exists ::flat_load_only]} return

# timing
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_report_default_digits 2

proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$value eq "INF" || $value eq "-INF"} continue
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return $slack
}

set boundary_pins {}
dict for {module instances} $block_instances {
    foreach instance $instances {
        lappend boundary_pins {*}[get_pins -of_objects $instance]
    }
}

set tag ${mode}_$corner
set report [file join $out $tag.rpt]
set failed {}
foreach {side label} {max setup min hold} {
    set slack [worst [find_timing_paths -path_delay $side -group_path_count 1]]
    if {$slack eq ""} { flat_fail "no $label path in $mode at $corner" }
    puts [format "FIGURE flat_%s_slack_%s_ps %.2f" $label $tag $slack]
    if {$slack < 0} { lappend failed "$label slack $slack ps" }

    set crossing [find_timing_paths -path_delay $side -through $boundary_pins \
        -group_path_count 20 -endpoint_path_count 1]
    set boundary [worst $crossing]
    if {$boundary eq ""} { flat_fail "no $label path crosses a block's boundary" }
    puts [format "FIGURE flat_boundary_%s_slack_%s_ps %.2f" $label $tag $boundary]
    if {$boundary < 0} { lappend failed "boundary $label slack $boundary ps" }
}

# reports of the worst paths, across the boundaries and overall
set file [open $report w]
puts $file "Flat timing of $top, mode $mode, corner $corner"
close $file
foreach side {max min} {
    report_checks -path_delay $side -through $boundary_pins -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay $side -through $boundary_pins -group_path_count 3 \
        -fields {slew cap input_pins} >> $report
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pins} >> $report
}

if {[llength $failed]} {
    puts "MISS [join $failed {, }]"
    puts "CHECK flat_timing $tag FAIL"
    exit 1
}
puts "CHECK flat_timing $tag PASS"
exit 0
