# Collector send registers

# Move the collector's send registers and their reset gates to the median of its other cells, before
# legalization. The placer draws each register toward its five loads in the west strip, which puts a
# 150 um wire inside the 1,050 ps select path ahead of the register; from the centre tile the wire
# follows the register, where the stream queue's write has most of the cycle.
set block [ord::get_db_block]
set registers {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_collector/* $name] } {
    continue
  }
  if { [regexp {^u_collector/send_} $name] && [[$inst getMaster] isSequential] } {
    lappend registers $inst
    continue
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if { [llength $registers] == 0 || [llength $xs] == 0 } {
  utl::error FLW 960 "collector: no send registers or no other collector cells found"
}
set x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
set y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]

# Take each register's D driver along when the register is its only load
set moved {}
foreach inst $registers {
  lappend moved $inst
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 1 && $driver != "NULL" && [string match u_collector/* [$driver getName]] } {
    lappend moved $driver
  }
}
set distance 0
foreach inst $moved {
  lassign [$inst getLocation] old_x old_y
  set distance [expr { max($distance, abs($old_x - $x) + abs($old_y - $y)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts [format "collector: %d send registers and %d reset gates moved to (%.2f, %.2f), up to %.1f um" \
  [llength $registers] [expr { [llength $moved] - [llength $registers] }] \
  [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [expr { $distance / 1000.0 }]]
