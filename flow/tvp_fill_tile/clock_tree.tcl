# Fill tile clock tree, ahead of the tree builder

# The tree runs on M4 to M6, and the stock estimate takes a resistance far
# above M5's, which makes the builder string more buffers than it needs.
set_wire_rc -clock -layer M5

# Almost every register sits behind the freeze gate, and each lane's output
# registers behind a second gate. Each gate goes to the middle of the
# registers and gates it drives, so that its branches are about equally
# long: the placer leaves a gate of thousands of loads near the port, since
# it weighs such a net little.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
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
    puts [format "clock tree: %s to the middle of its %d loads" [$inst getName] $count]
}
if {$moved} {
    detailed_placement
}
