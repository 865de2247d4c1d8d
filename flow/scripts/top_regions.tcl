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

# The input stream's registers and the fill sequencer, whose state takes
# s_axis_tvalid straight from its pin, stay in the band under the spine.
# Left free, the placer drew them 100 to 300 um up the spine, since the
# output stream fills the band, and the input budget leaves no time for
# that trip.
set band [[odb::dbDoubleProperty_find $block top_band] getValue]
set west [[dict get $tiles 0] getBBox]
set east [[dict get $tiles 7] getBBox]
set band_top [expr {[$core yMin] + round(($band + $channel) * $dbu)}]
set region [odb::dbRegion_create $block stream_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$west xMax] [$core yMin] [$east xMin] $band_top
set group [odb::dbGroup_create $region stream_band]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(stream_in|fill_seq)\.} [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
puts [format "top regions: input stream and sequencer, %d cells in %.1f x %.1f um" $count \
    [expr {([$east xMin] - [$west xMax]) / double($dbu)}] [expr {($band_top - [$core yMin]) / double($dbu)}]]

# The output stage stays in the band under its lanes' pins: the two output
# words of each lane and their half-lane selects go under the west tiles
# for lanes 0 to 7 and under the east tiles for lanes 8 to 15, with the
# handshake's registers, whose pins end the east group. The output budget
# leaves a select and its muxes no time to cross the spine. A region for
# each lane was too tight: cells were legalized up to 145 um away.
set sides {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_stream_out\.g_skid\\?\[([0-9]+)\\?\]\.g_out} $name -> lane]} {
        dict lappend sides [expr {$lane < 8 ? "west" : "east"}] $inst
    } elseif {[regexp {^u_stream_out\.data_side\\?\[([0-9]+)\\?\]} $name -> half]} {
        dict lappend sides [expr {$half < 16 ? "west" : "east"}] $inst
    } elseif {[regexp {^u_stream_out\.(send_side|offered|out_last)} $name]} {
        dict lappend sides east $inst
    }
}
dict for {side cells} $sides {
    if {$side eq "west"} {
        set x1 [$core xMin]
        set x2 [$west xMax]
    } else {
        set x1 [$east xMin]
        set x2 [$core xMax]
    }
    set region [odb::dbRegion_create $block "output_$side"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [$core yMin] $x2 $band_top
    set group [odb::dbGroup_create $region "output_$side"]
    foreach cell $cells { $group addInst $cell }
    puts [format "top regions: output stage %s, %d cells in %.1f x %.1f um" $side [llength $cells] \
        [expr {($x2 - $x1) / double($dbu)}] [expr {($band_top - [$core yMin]) / double($dbu)}]]
}
