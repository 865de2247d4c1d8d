# Netlist of a saved stage for the equivalence check, in the router:
# EQUIV_ODB=stage.odb EQUIV_NETLIST=out.v laypnr ... tools/equiv.tcl
read_db $::env(EQUIV_ODB)

# taps, fill and decap carry supplies only
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
