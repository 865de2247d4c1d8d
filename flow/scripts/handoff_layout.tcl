# Layout views of a level for the hand-off: netlist, LEF abstract, DEF and
# extracted parasitics, from its final database
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_WORK)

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
write_verilog -remove_cells $physical $out/netlist.v

write_abstract_lef -bloat_occupied_layers $out/abstract.lef
write_def $out/layout.def

# The kit's extraction rules hold one model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/layout.spef
