# Clock leaves of the top that reach registers far from their driver
#
# In T26 one leaf of the register tree (clknet_6_63__leaf_clk_regs, a BUFx12 at x 318, y 307 um)
# drove six registers, five of them port registers of g_port[3] up to 101 um away in the channel by
# u_subnet_3; their clock slew at the typical corner was 124.8 ps after routing, against the kit's
# 60 ps. Of T26's 1,180 clock nets it was the only one whose register loads lay beyond 40 um; the
# other long clock nets feed tree buffers or partition clock pins and are the tree's own trunks.
#
# The partitions' clock pins are left alone: partition_clock.tcl chose their nets for their arrival.
# Here each clock net's register clock pins beyond FIORD_CLOCK_LEAF_REACH (um, Manhattan, from the
# driver's pin) move onto one FIORD_GATE_BUFFER at their centre, fed from the same net. Before the
# timing repair, so that hold and setup see the new buffer.
set fiord_leaf_reach [expr { [info exists ::env(FIORD_CLOCK_LEAF_REACH)] ? $::env(FIORD_CLOCK_LEAF_REACH) : 40.0 }]
set fiord_leaf_buffer [expr { [info exists ::env(FIORD_GATE_BUFFER)] ? $::env(FIORD_GATE_BUFFER) : "BUFx6f_ASAP7_75t_L" }]
set fiord_leaf_block [ord::get_db_block]
set fiord_leaf_dbu [$fiord_leaf_block getDbUnitsPerMicron]
set fiord_leaf_nets 0
set fiord_leaf_moved 0
set fiord_leaf_worst 0.0
foreach net [$fiord_leaf_block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  if { !$ok } {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set far {}
  set far_iterms {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($fiord_leaf_dbu) }]
    if { $distance > $fiord_leaf_reach } {
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin == "" } {
        utl::error FLW 974 "clock leaf: no timing pin [$iterm getName]"
      }
      lappend far $pin
      lappend far_iterms $iterm
      incr sx $x
      incr sy $y
      set fiord_leaf_worst [expr { max($fiord_leaf_worst, $distance) }]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set cx [expr { double($sx) / [llength $far] / $fiord_leaf_dbu }]
  set cy [expr { double($sy) / [llength $far] / $fiord_leaf_dbu }]
  set name [$net getName]_far
  insert_buffer -buffer_cell $fiord_leaf_buffer -net [get_nets [$net getName]] -load_pins $far \
    -location [list $cx $cy] -buffer_name ${name}_buf -net_name $name
  # insert_buffer may append a number to the names given, so take the net from a moved pin
  set new_net [[lindex $far_iterms 0] getNet]
  if { $new_net == "NULL" || $new_net == $net } {
    utl::error FLW 975 "clock leaf: insert_buffer left [[lindex $far_iterms 0] getName] on [$net getName]"
  }
  $new_net setSigType CLOCK
  puts [format "clock leaf: %s: %d registers beyond %.0f um moved to a %s at (%.1f, %.1f) um, net %s" \
    [$net getName] [llength $far] $fiord_leaf_reach $fiord_leaf_buffer $cx $cy [$new_net getName]]
  incr fiord_leaf_nets
  incr fiord_leaf_moved [llength $far]
}
utl::info FLW 976 [format "clock leaf: %d registers on %d clock nets lay beyond %.0f um of their driver (farthest %.1f um) and got a buffer" \
  $fiord_leaf_moved $fiord_leaf_nets $fiord_leaf_reach $fiord_leaf_worst]
