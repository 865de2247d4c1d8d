# Top clock tree, ahead of the tree builder
#
# The tree runs on M4 to M7, and the stock estimate takes a resistance far
# above M5's, which makes the builder string more buffers than it needs.
set_wire_rc -clock -layer M5

# Each clock gate goes to the middle of the registers it drives, so that
# its branches are about equally long: the placer weighs a gate's clock
# net little and leaves the gate near its enable logic.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set count 0
    set x_sum 0
    set y_sum 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x_sum / $count - $width / 2}] [expr {$y_sum / $count - $height / 2}]
    incr moved
}
puts "top clock tree: $moved clock gates moved to the middle of their loads"
if {$moved} {
    detailed_placement
}

# The macros' clock pins leave the tree builder's sinks. Left on, they
# join the register leaves, balanced with them, and the macros' 50 ps of
# hold on their inputs then takes buffers on every write bit. After the
# tree they are tapped higher up, ahead of their bank's register leaves
# (top_post_cts.tcl).
set ::tvp_macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tvp_fill_tile"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::tvp_macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "top clock tree: [llength $::tvp_macro_clock_pins] macro clock pins held off the tree"
