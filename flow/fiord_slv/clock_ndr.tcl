# Clock nets of the top: keep the tree builder's non-default rule (double spacing) only on long nets
#
# The tree builder gives each clock tree's root nets a non-default rule, and every clock gate roots
# a tree of its own. The Schur unit's flop store has 49 clock gates, each driving two tree buffers,
# and they stand with their buffers in a spot of about 10 x 24 um (79% of it cells). In T19's
# detailed route, 172 of the 196 violations left after the fifth pass lay in that spot, 81 of them
# on a clock net, and four passes of about 20 minutes each removed only a few. The wider spacing
# serves long clock wires; on a net spanning less than FIORD_CLOCK_NDR_MIN_UM it only takes the
# tracks that the pins around it need. Of T19's 140 nets with the rule, 89 span less than 30 um.
set fiord_ndr_min [expr {[info exists ::env(FIORD_CLOCK_NDR_MIN_UM)] ? $::env(FIORD_CLOCK_NDR_MIN_UM) : 30.0}]
set fiord_ndr_block [ord::get_db_block]
set fiord_ndr_dbu [$fiord_ndr_block getDbUnitsPerMicron]
set fiord_ndr_kept 0
set fiord_ndr_removed 0
foreach net [$fiord_ndr_block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {[llength $xs] == 0} { continue }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($fiord_ndr_dbu)}]
  if {$span < $fiord_ndr_min} {
    $net setNonDefaultRule NULL
    incr fiord_ndr_removed
  } else {
    incr fiord_ndr_kept
  }
}
puts "clock ndr: rule removed from $fiord_ndr_removed clock nets spanning less than $fiord_ndr_min um, kept on $fiord_ndr_kept"
