# Static drop estimate of a top database, in the router
#
#   ODB=db NET=VDD SOURCES=file POWERS=instances.tsv TILE_MW=12.18 [MACRO_MW=1.6] [VOLTS=0.7] \
#       OUT=csv [PARTIAL=1] laypnr -no_init -no_splash -threads 2 -exit tools/ir_estimate.tcl
#
# SOURCES holds 'x, y, size, volts' lines (flow/scripts/bump_sources.py
# --vsrc NET). POWERS is a sign-off run's power/instances.tsv, whose last
# column gives each instance's watts; a tile takes TILE_MW and, when given,
# a macro MACRO_MW. OUT gets the voltage of every instance on the net.
#
# Every instance of the database must have a row in the table and every row
# an instance, since a cell without power would make the estimate read low.
# PARTIAL=1 lets unnamed instances draw nothing, for grid studies on a
# database that the sign-off run didn't have. An input that is missing or
# can't be read ends the script with exit 2 and an ERROR line.

proc fail {message} {
    puts "ERROR ir estimate: $message"
    exit 2
}

foreach name {ODB NET SOURCES POWERS TILE_MW OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {ODB SOURCES POWERS} {
    if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
}
foreach name {TILE_MW MACRO_MW VOLTS} {
    if {[info exists ::env($name)] && ![string is double -strict $::env($name)]} {
        fail "$name is not a number: '$::env($name)'"
    }
}
set net $::env(NET)
if {$net ni {VDD VSS}} { fail "NET is $net, not VDD or VSS" }
set volts [expr {[info exists ::env(VOLTS)] ? $::env(VOLTS) : 0.7}]
set source_volts [expr {$net eq "VDD" ? $volts : 0.0}]

# sources, all at the net's voltage
set sources [open $::env(SOURCES)]
set source_count 0
set number 0
while {[gets $sources line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [lmap field [split $line ","] { string trim $field }]
    if {[llength $fields] != 4} { fail "$::env(SOURCES):$number: unparsed line '$line'" }
    foreach field $fields {
        if {![string is double -strict $field]} { fail "$::env(SOURCES):$number: unparsed line '$line'" }
    }
    if {abs([lindex $fields 3] - $source_volts) > 1e-6} {
        fail "$::env(SOURCES):$number: a source at [lindex $fields 3] V on $net, which is at $source_volts V"
    }
    incr source_count
}
close $sources
if {$source_count == 0} { fail "$::env(SOURCES) holds no source" }

# instance powers
set table [open $::env(POWERS)]
set header [split [gets $table] "\t"]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    fail "$::env(POWERS): the header is not 'instance ... total_w'"
}
set powers [dict create]
set number 1
while {[gets $table line] >= 0} {
    incr number
    set fields [split $line "\t"]
    set watts [lindex $fields end]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts] || $watts < 0} {
        fail "$::env(POWERS):$number: unparsed line '$line'"
    }
    dict set powers [lindex $fields 0] $watts
}
close $table
if {[dict size $powers] == 0} { fail "$::env(POWERS) has no row" }

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the kit's sheet and via resistances, in ohms
foreach {layer ohms} {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# each instance's power
set named 0
set unnamed {}
set powered 0
set tiles 0
set macros 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set known [dict exists $powers $name]
    if {$known} {
        incr named
    } else {
        lappend unnamed $name
    }
    set macro [string match fakeregfile* $master]
    incr macros $macro
    if {$master eq "tvp_fill_tile"} {
        set watts [expr {$::env(TILE_MW) * 1e-3}]
        incr tiles
    } elseif {$macro && [info exists ::env(MACRO_MW)]} {
        set watts [expr {$::env(MACRO_MW) * 1e-3}]
    } elseif {$known} {
        set watts [dict get $powers $name]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr powered
}
set extra [expr {[dict size $powers] - $named}]
if {([llength $unnamed] > 0 || $extra > 0) && !([info exists ::env(PARTIAL)] && $::env(PARTIAL))} {
    fail "the table and the database differ: [llength $unnamed] instances have no row\
        ([join [lrange $unnamed 0 2] {, }]), $extra rows name no instance"
}
if {$tiles == 0} { fail "the database has no tvp_fill_tile instance" }
if {$macros == 0} { fail "the database has no fakeregfile instance" }
set macro_power [expr {[info exists ::env(MACRO_MW)] ? [format "%.2f mW" $::env(MACRO_MW)] : "their table power"}]
puts [format "NOTE ir estimate %s: %.1f mW over %d instances (%d tiles at %.2f mW, %d macros at %s), %d sources" \
    $net [expr {$total * 1e3}] $powered $tiles $::env(TILE_MW) $macros $macro_power $source_count]

file delete -force $::env(OUT)
analyze_power_grid -net $net -vsrc $::env(SOURCES) -voltage_file $::env(OUT)
