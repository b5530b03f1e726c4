# Partition database with illegal macros and cut supplies

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] < 2 } {
  error "case: expected two macros, found [llength $macros]"
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] first second

# Move the first past the east die edge, away from its grid
set x [expr { [$die xMax] + 10000 }]
set y [$die yMin]
$first setPlacementStatus PLACED
$first setLocation $x $y
$first setPlacementStatus FIRM
puts "case: [$first getName] moved past the east edge"

# Lay the second, unfixed, half over the first
$second setPlacementStatus PLACED
$second setLocation [expr { $x + [[$second getMaster] getWidth] / 2 }] $y
puts "case: [$second getName] unfixed, half over the first"

# Drop the VDD connection rule and cut one cell's VDD pin from its net
foreach rule [$block getGlobalConnects] {
  if { [[$rule getNet] getName] == "VDD" } {
    odb::dbGlobalConnect_destroy $rule
  }
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if { ![[$inst getMaster] isBlock] && $pin != "NULL" && [$pin getNet] != "NULL" } {
    $pin disconnect
    puts "case: VDD rule dropped, [$inst getName]/VDD disconnected"
    break
  }
}

# Remove the VSS block pins
set net [$block findNet VSS]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
puts "case: VSS block pins removed"

write_db $::env(CASE_OUT)
