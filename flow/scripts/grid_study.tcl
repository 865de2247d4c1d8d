# Grid variant on a finished top database, for drop studies
#
#   STUDY_ODB=in.odb STUDY_OUT=out.odb [STUDY_DEF=out.def] [STUDY_PDN=grid.tcl] [STUDY_EXTRA=file.tcl] TOP_BUMP_PITCH=50 TOP_M6_NORTH_DEPTH=35 \
#       $(RUN_PNR) flow/scripts/grid_study.tcl   (the router, tools/tools.mk)
#
# The supply wires and every signal wire are removed and the top's grid is
# built again by STUDY_PDN (a variant of flow/scripts/top_pdn.tcl, which is
# the default), with the commands of STUDY_EXTRA added to its grids before
# pdngen. Signal wires go too, since pdngen would
# cut straps around them and the drop estimate needs only the supply. The
# result is for the drop estimate only and is never routed. The DEF and the
# log's bump lines give the variant's sources (flow/scripts/bump_sources.py).

read_db $::env(STUDY_ODB)
set block [ord::get_db_block]

# supply wires and signal routing
foreach net [$block getNets] {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

set grid_script [file join [file dirname [info script]] top_pdn.tcl]
if {[info exists ::env(STUDY_PDN)] && $::env(STUDY_PDN) ne ""} { set grid_script $::env(STUDY_PDN) }
source $grid_script
if {[info exists ::env(STUDY_EXTRA)] && $::env(STUDY_EXTRA) ne ""} {
    source $::env(STUDY_EXTRA)
}
pdngen
write_db $::env(STUDY_OUT)
if {[info exists ::env(STUDY_DEF)] && $::env(STUDY_DEF) ne ""} {
    write_def $::env(STUDY_DEF)
}
