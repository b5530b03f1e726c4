# Partition pin edges

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

# Sort the ports into edges by prefix
set west {}
set south {}
set north {}
set east {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob -- $name {
    scan_out* { lappend east $name }
    scan_* - test_mode { lappend north $name }
    dn_* - step_start - clk - rst_n { lappend west $name }
    up_* - link_* - step_done - step_flags* { lappend south $name }
    default { utl::error FLW 920 "pins: no edge for port $name" }
  }
}

# Keep the functional ports in an L at the south-west corner, which the top turns to its centre tile
set corner_reach [expr { int($width / 2) - 1 }]
set_io_pin_constraint -pin_names $west -region left:0-$corner_reach
set_io_pin_constraint -pin_names $south -region bottom:0-$corner_reach

# Put scan inputs and controls on the north edge and scan outputs on the east edge
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east -region right:*

puts "pins: [llength $west] west, [llength $south] south, [llength $north] north, [llength $east] east"
