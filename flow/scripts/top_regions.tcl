# Bank strips: each tile's four banks are placed beside their macros
#
# The banks' registers, their control registers and the top's registers at
# the tile's ports go into a region that spans the spine column from the
# tile's edge to the far macro column, over the tile's height and half the
# channels around it. The region keeps these cells in, but lets others in
# too. It ends at the far macro column, which leaves the spine's middle to
# the scatter and output transport. Gates have no names of their own after
# synthesis, so they join the strip of the registers that they connect,
# where the level asks for it (TOP_REGION_GATES).

set block [ord::get_db_block]
set channel [[odb::dbDoubleProperty_find $block top_channel] getValue]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($channel / 2 * $dbu)}]
set core [$block getCoreArea]

set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} $name -> index]} { dict set tiles $index $inst }
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_ram\.u_macro$} $name -> index]} { dict set macros $index $inst }
}

# cells of each tile's banks and port registers
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.} $name -> bank]} {
        dict lappend members [expr {$bank / 4}] $inst
    } elseif {[regexp {^g_(tile|bank_control)\\?\[([0-9]+)\\?\]\.} $name -> kind tile]} {
        dict lappend members $tile $inst
    }
}

# A gate whose small nets (16 pins at most) reach registers of one strip
# only, and none of the units in the band and the spine's middle, joins
# that strip. Left alone, the placer drew the banks' gates past the far
# macro column into the middle, and every bank signal then crossed that
# column on M6. Each round reaches one more level of logic.
if {[info exists ::env(TOP_REGION_GATES)] && $::env(TOP_REGION_GATES) ne ""} {
    set strip_of {}
    dict for {tile cells} $members {
        foreach cell $cells { dict set strip_of $cell $tile }
    }
    for {set round 0} {$round < $::env(TOP_REGION_GATES)} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $strip_of $inst]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} [$master getName]]} continue
            set reached {}
            set foreign 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $strip_of $neighbour]} {
                        dict set reached [dict get $strip_of $neighbour] 1
                    } elseif {[string match u_* [$neighbour getName]]} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign && [dict size $reached] == 1} { lappend joined $inst [dict keys $reached] }
        }
        foreach {inst tile} $joined {
            dict set strip_of $inst $tile
            dict lappend members $tile $inst
        }
        puts "top regions: round [expr {$round + 1}], [expr {[llength $joined] / 2}] gates join their strips"
    }
}

dict for {tile inst} $tiles {
    set tile_box [$inst getBBox]
    set x1 [$tile_box xMax]
    set x2 [$tile_box xMin]
    foreach index [list [expr {4 * $tile}] [expr {4 * $tile + 1}]] {
        set box [[dict get $macros $index] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
    }
    set y1 [expr {max([$tile_box yMin] - $reach, [$core yMin])}]
    set y2 [expr {min([$tile_box yMax] + $reach, [$core yMax])}]

    set region [odb::dbRegion_create $block "bank_strip_$tile"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region "bank_strip_$tile"]
    set count 0
    if {[dict exists $members $tile]} {
        foreach cell [dict get $members $tile] {
            $group addInst $cell
            incr count
        }
    }
    puts [format "top regions: tile %d, %d cells in %.1f x %.1f um" $tile $count \
        [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}

# The band: the input stream's registers and the fill sequencer under the
# spine, and the output stage under its lanes' pins. Left free, the placer
# drew the input side 100 to 300 um up the spine, since the output stream
# fills the band, and the input budget leaves no time for that trip. The
# output stage keeps the two output words of each lane and their half-lane
# selects under the west tiles for lanes 0 to 7 and under the east tiles
# for lanes 8 to 15, with the handshake's registers, whose pins end the
# east group. The output budget leaves a select and its muxes no time to
# cross the spine. A region for each lane was too tight: cells were
# legalized up to 145 um away.
set band [[odb::dbDoubleProperty_find $block top_band] getValue]
set west [[dict get $tiles 0] getBBox]
set east [[dict get $tiles 7] getBBox]
set band_top [expr {[$core yMin] + round(($band + $channel) * $dbu)}]
set band_boxes [dict create \
    stream_band [list [$west xMax] [$core yMin] [$east xMin] $band_top] \
    output_west [list [$core xMin] [$core yMin] [$west xMax] $band_top] \
    output_east [list [$east xMin] [$core yMin] [$core xMax] $band_top]]

set band_units [join $::env(TOP_BAND_UNITS) |]
set band_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^u_($band_units)\\." $name]} {
        dict set band_of $inst stream_band
    } elseif {[regexp {^u_stream_out\.g_skid\\?\[([0-9]+)\\?\]\.g_out} $name -> lane]} {
        dict set band_of $inst [expr {$lane < 8 ? "output_west" : "output_east"}]
    } elseif {[regexp {^u_stream_out\.data_side\\?\[([0-9]+)\\?\]} $name -> half]} {
        dict set band_of $inst [expr {$half < 16 ? "output_west" : "output_east"}]
    } elseif {[regexp {^u_stream_out\.(send_side|offered|out_last)} $name]} {
        dict set band_of $inst output_east
    }
}

# The regions keep every other cell out while the placer runs, so the
# ports' buffers and the muxes in front of the output words had no room in
# the band: they stood at the spine's south end, 100 um from their pins,
# and each output bit went up and down again through the busiest part of
# the top (top-route-2). The ports are buffered here, ahead of the flow's
# own step, and each buffer joins the part of the band under its pin.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    # Timing repair took 25 of these away and hold repair put logic beside
    # 23 more, which left those ports on logic (sign-off of top-route-4).
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set pin_box [[lindex [$net getBTerms] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        dict for {part box} $band_boxes {
            if {$pin_x >= [lindex $box 0] && $pin_x < [lindex $box 2]} { dict set band_of $inst $part }
        }
    }
}

# A gate that drives the band's cells on a small net, and no cell of
# another part of it, joins that part (TOP_BAND_GATES rounds): the output
# muxes and the output words' input muxes first, then gates that the band
# also feeds, such as the data selects' inverters. Without that last
# condition the second round took the skid's read muxes, whose entries stay
# up the spine, and every entry's word then ran down to the band: the
# vertical overflow rose fourfold.
set band_rounds [expr {[info exists ::env(TOP_BAND_GATES)] && $::env(TOP_BAND_GATES) ne "" ? $::env(TOP_BAND_GATES) : 0}]
for {set round 0} {$round < $band_rounds} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[dict exists $band_of $inst] || [info exists strip_of] && [dict exists $strip_of $inst]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|TIE)} [$master getName]]} continue
        set parts {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                if {[dict exists $band_of [$other getInst]]} { dict set parts [dict get $band_of [$other getInst]] 1 }
            }
        }
        set fed [expr {$round == 0}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [dict exists $band_of [$other getInst]]} { set fed 1 }
            }
        }
        if {$fed && [dict size $parts] == 1} { lappend joined $inst [dict keys $parts] }
    }
    foreach {inst part} $joined { dict set band_of $inst $part }
    puts "top regions: round [expr {$round + 1}], [expr {[llength $joined] / 2}] gates join the band"
}

set band_members {}
dict for {inst part} $band_of { dict lappend band_members $part $inst }
dict for {part box} $band_boxes {
    set region [odb::dbRegion_create $block $part]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $part]
    set cells [expr {[dict exists $band_members $part] ? [dict get $band_members $part] : {}}]
    foreach cell $cells { $group addInst $cell }
    puts [format "top regions: %s, %d cells in %.1f x %.1f um" $part [llength $cells] \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
}
