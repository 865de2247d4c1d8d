# Fill tile power grid: M1/M2 rails, M5/M6 straps, supply pins on M6
#
# The top's M7 straps land on the M6 straps, which are the tile's supply
# pins. The strap pitch and widths are derived from the tile's current in
# flow/tvp_fill_tile/README.rst.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The strap pairs are centred on the core, so that the rows beyond the
# outer pairs reach no further from a strap than those between two pairs.
# Pairs from the core's corner left 3.3 um of rows at the pin edge fed from
# one side only, where the port buffers sit, and the drop rose by half.
set pitch $::env(TILE_STRAP_PITCH)
set core [[ord::get_db_block] getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc centred_offset {length pitch width spacing} {
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(($length - $pair) / $pitch) + 1}]
    set offset [expr {($length - ($count - 1) * $pitch - $pair + $width) / 2}]
    return [format %.3f $offset]
}
set m5_offset [centred_offset [expr {[$core dx] / double($dbu)}] $pitch 0.12 0.072]
set m6_offset [centred_offset [expr {[$core dy] / double($dbu)}] $pitch 0.288 0.096]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
