# Layout picture of the placed block

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr { 900.0 / max([$die dx], [$die dy]) }]
set height [expr { round([$die dy] * $scale) }]
set width [expr { round([$die dx] * $scale) }]
set svg_file [file rootname $::env(FIORD_IMAGE)].svg
set svg [open $svg_file w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height'>"
puts $svg "<rect x='0' y='0' width='$width' height='$height' fill='white' stroke='black'/>"

# Colour the cells by the unit at the top of their name
set colours {u_lanes #4878c8 u_sequencer #48a060 g_bank #c89030 u_injections #a060c0 u_up #c05050 u_blocks #30a0a0}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] - [$die xMin]) * $scale }]
  set y [expr { ([$die yMax] - [$box yMax]) * $scale }]
  set w [expr { max([$box getDX] * $scale, 0.3) }]
  set h [expr { [$box getDY] * $scale }]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    puts $svg [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#606060' stroke='black'/>" $x $y $w $h]
    continue
  }
  set colour #b0b0b0
  foreach {prefix value} $colours {
    if { [string match "${prefix}*" [$inst getName]] } {
      set colour $value
    }
  }
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    continue
  }
  puts $svg [format "<rect x='%.2f' y='%.2f' width='%.2f' height='%.2f' fill='%s'/>" $x $y $w $h $colour]
}

# Mark the ports
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr { (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale }]
    set y [expr { ([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale }]
    set colour [expr { [string match scan* [$port getName]] || [$port getName] == "test_mode" ? "#d00000" : "black" }]
    puts $svg [format "<circle cx='%.1f' cy='%.1f' r='1.5' fill='%s'/>" $x $y $colour]
  }
}
puts $svg "</svg>"
close $svg

exec convert $svg_file $::env(FIORD_IMAGE)
file delete $svg_file
puts "layout_image: wrote $::env(FIORD_IMAGE)"
