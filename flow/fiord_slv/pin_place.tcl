# Top pin edges

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# Sort the ports into edges by interface
set west {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  switch -glob -- $name {
    in_* - out_* - step_strobe - clk - rst_n { lappend west $name }
    apb_* - pclk - presetn { lappend north $name }
  }
}

# Keep the streams on the west edge above the keep-out and the APB on the north edge.
# Scan ports go where the placer finds their chains, outside the keep-out.
set_io_pin_constraint -pin_names $west -region left:$::env(FIORD_KEEP_OUT)-[expr { round($height) }]
set_io_pin_constraint -pin_names $north -region top:*

puts "pins: [llength $west] west, [llength $north] north"
