# Fill tile: a buffer on every output port that the scan stitch left without one
#
# Placement buffers the ports before the chains are stitched, and each
# scan_out port then gets a lockup latch of its own in place of its tie
# cell and buffer. Every port that switches needs a buffer, so the latch
# drives the port through a new one.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match TIE* [$master getName]]} continue
    # Names without brackets, which sign-off's parasitics would not match
    set label [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${label}_buffer -net_name ${label}_latch
    incr added
}
puts "port buffers: $added output ports buffered after the scan stitch"
