# Bank strips: each tile's four banks are placed beside their macros
#
# The banks' registers, their control registers and the top's registers at
# the tile's ports go into a region that spans the spine column from the
# tile's edge to the far macro column, over the tile's height and half the
# channels around it. The region keeps these cells in, but lets others in
# too. It ends at the far macro column, which leaves the spine's middle to
# the scatter and output transport. Gates have no names of their own after
# synthesis, so they follow their registers by connection alone.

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
