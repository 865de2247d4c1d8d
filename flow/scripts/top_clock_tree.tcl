# Top clock tree, ahead of the tree builder
#
# The tile's preparation serves the top as it stands: clock wires
# estimated on M5, whose resistance is far below the stock estimate's, and
# each clock gate moved to the middle of the registers it drives, which
# the placer leaves near its enable logic.
source [file join [file dirname [info script]] .. tvp_fill_tile clock_tree.tcl]

set block [ord::get_db_block]

# The macros' clock pins leave the tree builder's sinks, and after the
# tree each macro joins the leaf of its bank's nearest register, or the
# net TOP_MACRO_CLOCK_LEVELS buffers above it (top_post_cts.tcl), so that
# it is clocked with, or ahead of, the registers that write and read it
# rather than wherever the builder would balance a 50 fF sink.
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
