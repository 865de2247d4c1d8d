# Signal nets with two pins or more and no routed shape, as the router's
# stop counts them, in ODB_FILE when it is set, else in the loaded design
if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
}

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net isConnectedByAbutment]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire count] == 0} { incr open_nets }
}
puts "open nets: $open_nets"
