# Macro and supply check

set failures 0

proc verdict { item passed detail } {
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL database: CHECK_ODB is not set or names no file"
  exit 1
}
puts "check_macros_supplies: $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict "macros found" [expr { [llength $macros] > 0 }] "[llength $macros] macros"

# Check each macro: fixed, inside the die, on the manufacturing grid, turned only as its LEF allows
set manufacturing_grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
foreach inst $macros {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set allowed {R0}
  if { [$master getSymmetryX] } {
    lappend allowed MX
  }
  if { [$master getSymmetryY] } {
    lappend allowed MY
  }
  if { [$master getSymmetryX] && [$master getSymmetryY] } {
    lappend allowed R180
  }
  if { [$master getSymmetryR90] } {
    lappend allowed R90 R270 MXR90 MYR90
  }
  set faults {}
  if { $status ni {FIRM LOCKED COVER} } {
    lappend faults "status $status, not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend faults "outside the die"
  }
  if { [$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0 } {
    lappend faults "off the [um $manufacturing_grid] um grid"
  }
  if { $orient ni $allowed } {
    lappend faults "orientation $orient, LEF allows $allowed"
  }
  verdict "macro [$inst getName]" [expr { [llength $faults] == 0 }] \
    "[$master getName] at [um [$box xMin]] [um [$box yMin]] $orient $status[expr { [llength $faults] ? ": [join $faults {, }]" : "" }]"
}

# Check that no two macros overlap
set overlaps {}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
verdict "macro overlaps" [expr { [llength $overlaps] == 0 }] "[llength $overlaps] pairs overlap [join [lrange $overlaps 0 3] {, }]"

# Connect supply pins by the database's own rules, as the flow's last stage does, because the cells
# that placement adds get their supply nets only there
set rules [llength [$block getGlobalConnects]]
global_connect

# Check that every supply pin is on a supply net of its own kind
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr { $supply_pins > 0 && [llength $loose] == 0 }] \
  "$supply_pins supply pins under $rules connection rules, [llength $loose] not on a net of their kind [lrange $loose 0 3]"

# Check each supply net: a block pin to feed it, and a grid in one piece that reaches every fixed instance.
# Cells are not legalized yet, so the grid check leaves them out and takes macros and taps.
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
verdict "supply nets" [expr { [llength $supply_nets] >= 2 }] "[llength $supply_nets] supply nets"
foreach net $supply_nets {
  set name [$net getName]
  set pins 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      if { [$pin getPlacementStatus] != "NONE" } {
        incr pins
      }
    }
  }
  verdict "supply $name pins" [expr { $pins > 0 }] "$pins placed block pins"
  set error_file [file join [file dirname $::env(CHECK_ODB)] grid_$name.rpt]
  set connected [expr { ![catch { check_power_grid -net $name -floorplanning -error_file $error_file } message] }]
  verdict "supply $name grid" $connected \
    [expr { $connected ? "in one piece, every fixed instance reached" : "check_power_grid: $message, see $error_file" }]
}

puts "check_macros_supplies: $failures failed"
exit [expr { $failures > 0 }]
