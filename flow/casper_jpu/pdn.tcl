# Top power grid

# Connect cells and slices to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5/M6 straps in the top's own regions, cut around the slices
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Run M7 straps over everything, then M8 and M9 for the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.2
# Center M9 straps 5 um either side of every VDD bump and every VSS bump, so that two straps of its
# rail lie under each 16 um pad. pdngen lays VSS first and counts the offset to the strap's center.
source $::env(TOP_FLOW)/geometry.tcl
set geometry [top_geometry]
set m9_offset [expr {fmod([dict get $geometry bump_x], 10.0)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset

# Join the layers. The cut pitches on V6 and V8 keep pdngen's via arrays inside the spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto every slice's M6 supply pins
# The halo keeps the top's M5 and M6 straps 0.8 um clear of the slices' north and south
# edges. The slices' signal pins stand on M5 at those edges, and where a strap ran up to the
# edge the first route left 63 spacing and short markers between pins and strap ends. The
# rows stop 1.08 um from the edges (MACRO_ROWS_HALO_Y), so every rail keeps its M2 to M5 vias.
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $slice_masters [$master getName]] < 0} {
    lappend slice_masters [$master getName]
  }
}
define_pdn_grid -name slices -macro -cells $slice_masters -voltage_domains CORE -halo {0 0.8 0 0.8}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
