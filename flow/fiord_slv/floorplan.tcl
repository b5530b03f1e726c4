# Top floorplan: partitions around the centre tile

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set channel [expr { round($::env(FIORD_CHANNEL) * $dbu) }]
# The routing margin along the die edges and beside the keep-out, in whole rows and sites as the
# die was sized (pre_floorplan.tcl)
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set edge [expr { round($::env(FIORD_EDGE) * $dbu / $row_height) * $row_height }]
set edge [expr { int(ceil(double($edge) / $site_width - 1e-6)) * $site_width }]
# The strip west of the tiles: the keep-out and the margin between it and the partitions
set strip [expr { round($::env(FIORD_KEEP_OUT) * $dbu) + $edge }]

# Find the partitions, in name order
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fiord_subnet" } {
    lappend partitions $inst
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if { [llength $partitions] != 8 } {
  utl::error FLW 940 "floorplan: expected eight fiord_subnet instances, found [llength $partitions]"
}
set tile_width [[[lindex $partitions 0] getMaster] getWidth]
set tile_height [[[lindex $partitions 0] getMaster] getHeight]

# Place each partition in its tile, its pin corner turned to the centre tile and its scan edges to the die edge
set tiles {
  {0 1 MY} {0 2 MY} {1 2 R0} {2 2 R0} {2 1 R0} {2 0 MX} {1 0 MX} {0 0 R180}
}
foreach inst $partitions tile $tiles {
  lassign $tile column row orientation
  set x [expr { [$die xMin] + $strip + $column * ($tile_width + $channel) }]
  set y [expr { [$die yMin] + $edge + $row * ($tile_height + $channel) }]
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] in tile $column,$row $orientation"
}

# Block the process-monitor corner for cells and for routing on M1 to M7
set keep_out [expr { round($::env(FIORD_KEEP_OUT) * $dbu) }]
set x0 [$die xMin]
set y0 [$die yMin]
odb::dbBlockage_create $block $x0 $y0 [expr { $x0 + $keep_out }] [expr { $y0 + $keep_out }]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  odb::dbObstruction_create $block $layer $x0 $y0 [expr { $x0 + $keep_out }] [expr { $y0 + $keep_out }]
}
puts "floorplan: keep-out of $::env(FIORD_KEEP_OUT) um at the south-west corner"

# Shorten the rows that cross the keep-out, because tap insertion fills whole rows and ignores
# blockages. They start at the strip's east edge, not at the keep-out's: the pocket between the
# keep-out and the south-west partition held one site column once the partition's halo had cut the
# rows, and placement stacked 56 port and hold buffers in it, one a row, in gcells that the keep-out
# and the partition block on M4 and M6 (run T29 overflowed there in global routing).
set x_end [expr { $x0 + $strip }]
set y_end [expr { $y0 + $keep_out }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $y_end || [$box xMin] >= $x_end } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr { ($x_end - [$box xMin] + $site_width - 1) / $site_width }]
  set remaining [expr { [$row getSiteCount] - $skipped }]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $remaining > 0 } {
    odb::dbRow_create $block $name $site [expr { [$box xMin] + $skipped * $site_width }] $origin_y \
      $orient HORIZONTAL $remaining $site_width
  }
}

# Keep cells out of the west channel between the two west partitions and out of its crossing with
# the channel east of them. It carries the streams from the west strip to the centre tile, and the
# cells that the placer put into it took the tracks that the ports of the two partitions need to
# cross it (run T14: 149 global-route overflows, all at its mouth). A soft blockage still lets the
# legalizer put buffers there.
set x0 [expr { [$die xMin] + $strip }]
set x1 [expr { $x0 + $tile_width + $channel }]
set y0 [expr { [$die yMin] + $edge + $tile_height }]
set y1 [expr { $y0 + $channel }]
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft
puts [format "floorplan: soft blockage over the west channel, %.2f to %.2f um by %.2f to %.2f um" \
  [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($y1) / $dbu }]]
