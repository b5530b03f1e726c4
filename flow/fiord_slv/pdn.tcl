# Top power grid: the partition's cell grid in the centre tile and the channels, M7 straps over
# the partitions' M6 supply pins, and an M8 and M9 mesh over the whole die, fed at the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid as in the partition: M1 and M2 rails, M5 and M6 straps; M7, M8 and M9 above.
# The keep-out's obstructions on M1 to M7 keep those layers out of it; M8 and M9 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7: a pair every 5.4 um, 29% of the layer, which signals share (T27's signals used 2.3% of it). Each
# partition's current enters the top through the vias where these straps cross its M6 pins, and at a
# pair every 10.8 um those vias alone dropped about 0.5% of VSS; 0.544 um is the layer's widest strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
# M8 and M9: a pair every 25 um, so that each net's M9 strap lies under its bump column on the 50 um grid.
# The eight partitions draw 208 mW through them, and single 1.6 um straps dropped 5.1% (T27). M8 and M9
# allow 2.0 um a strap (M8 in the technology LEF, M9 in the DRC deck, whose M9.W.5 failed T28's 8 um M9
# straps), and pdngen keeps two such straps 2.5 um apart but not closer, so each net has two on each
# layer, 6.5 um across, under the bump's 16 um pad.
foreach layer {M8 M9} {
  foreach offset {5.0 9.5} {
    add_pdn_stripe -grid core -layer $layer -width 2.0 -spacing 10.5 -pitch 25.0 -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 stand closer than the V6 spacing rule, and so do M8 to M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps cross their M6 supply pins
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $partitions [$master getName]] < 0 } {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
