# Rows stay out of the channels between the tiles
#
# The channels are left to the wires. Rows there are too short to be of
# use, and the repair strung buffers for the long vertical nets along them,
# which then crossed the channel to the spine. A halo of half a channel
# and one row cuts them; the macros' rows lose the same row at their ends.
set channel [[odb::dbDoubleProperty_find [ord::get_db_block] top_channel] getValue]
set ::env(MACRO_ROWS_HALO_Y) [expr {max($::env(MACRO_ROWS_HALO_Y), $channel / 2 + 0.27)}]
puts [format "top tapcell: rows stop %.2f um above and below the tiles and macros" $::env(MACRO_ROWS_HALO_Y)]
