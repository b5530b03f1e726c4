# Top die and scan flops

# Size the die from the partition's abstract: a 3 x 3 grid of tiles with channels, and the keep-out strip on the west
set master [[ord::get_db] findMaster fiord_subnet]
if { $master == "NULL" } {
  utl::error FLW 941 "floorplan: no abstract of fiord_subnet is loaded"
}
set dbu [[ord::get_db] getDbuPerMicron]
set tile_width [expr { double([$master getWidth]) / $dbu }]
set tile_height [expr { double([$master getHeight]) / $dbu }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Leave a routing margin between the die edge and the partitions on the north, south and east, where
# the partitions' scan pins meet the top's scan ports; flush with the die edge, those pins would lie
# under the partitions' obstructions with no track to reach them. The same margin separates the
# keep-out from the south-west partition, whose scan pins on its west edge face the keep-out: with
# the two abutted, 36 of those pins had no track (run T6).
set edge [expr { round($::env(FIORD_EDGE) / $row_height) * $row_height }]
set edge [expr { ceil($edge / $site_width - 1e-6) * $site_width }]
set width [expr { $::env(FIORD_KEEP_OUT) + $edge + 3 * $tile_width + 2 * $::env(FIORD_CHANNEL) }]
set height [expr { 3 * $tile_height + 2 * $::env(FIORD_CHANNEL) }]
# Round both up to whole sites and rows, so that the rows still reach the top tiles
set width [expr { ceil($width / $site_width + 1) * $site_width }]
set height [expr { ceil($height / $row_height + 1) * $row_height }]

# The core takes the whole die but for two rows on the south and north edges, so that the margins
# hold rows too: the hold buffers between the top's scan ports and the partitions' scan pins find
# sites there, beside both (run T11). With the core equal to the die (up to T19), the first row's
# ground rail lay on the die's south edge, half outside it; the grid generator dropped its vias to
# the straps there, and the final report's connectivity check failed on the 582 instances of that
# row (T19, PSM-0069). Two rows keep the rows' orientation, so the ground rail stays at the bottom.
set ::env(DIE_AREA) "0 0 [expr { $width + $edge }] [expr { $height + 2 * $edge }]"
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" [expr { 2 * $row_height }] [expr { $width + $edge }] \
  [expr { $height + 2 * $edge - 2 * $row_height }]]
puts [format "floorplan: die %.1f x %.1f um, aspect %.2f, margin %.2f um" \
  [expr { $width + $edge }] [expr { $height + 2 * $edge }] [expr { ($width + $edge) / ($height + 2 * $edge) }] $edge]

source $::env(FIORD_FLOW)/scripts/scan_replace.tcl
