# Inverse store macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Find the SRAMs by master type, in name order
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if { [llength $macros] != 2 } {
  utl::error FLW 910 "floorplan: expected two SRAMs, found [llength $macros]"
}

# Stack both macros against the east edge from the north-east corner, unrotated, so that
# both pin edges (M4, the macro's west side) face the lanes in the middle of the core.
# A gap of two row halos (2.16 um, eight rows) between them, free of cells, gives the router room
# at the pins next to the shared edge: abutted, one M4 spacing fault there survived 64 passes.
set gap [expr { 8 * $row_height }]
set top [$core yMax]
foreach macro $macros {
  set master [$macro getMaster]
  set x [expr { [$core xMax] - [$master getWidth] }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { $top - [$master getHeight] }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  place_macro -macro_name [$macro getName] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -orientation R0
  $macro setPlacementStatus FIRM
  puts "floorplan: [$macro getName] at [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] R0"
  set top [expr { $y - $gap }]
}
