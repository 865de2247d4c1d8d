# Fill tile, after the clock tree: lockup latches one level up, then repair
#
# A lockup latch opens on the falling edge, so it launches its scan_out
# port half a cycle after the other port registers, and in the functional
# modes that port still has the 35% budget. Each latch at a scan_out port
# takes its clock from the net above its leaf buffer, about one buffer
# earlier, which keeps it inside the 5% of the period (34 ps) that
# sign-off allows a port register around the mean arrival.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![regexp {^D[HL]Lx} [[$driver getMaster] getName]]} continue

    set clock_pin [$driver findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    set upper [[$leaf_driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
    puts "lockup clock: [$driver getName] from [$leaf getName] to [$upper getName]"
}
puts "lockup clock: $moved latches one level up the tree"

source [file join [file dirname [info script]] .. scripts post_cts.tcl]
