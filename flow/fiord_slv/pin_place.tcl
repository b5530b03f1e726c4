# Top pin edges

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# Sort the ports into edges by interface
set west {}
set apb {}
set scan {}
set corner {}
set keep_out [expr { round($::env(FIORD_KEEP_OUT) * $dbu) }]
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain >= 320 } {
    lappend scan $name
    continue
  }
  # A partition's scan pins that face the keep-out, in the pocket between it and the south-west
  # partition: their ports go on the west edge just above the keep-out, so that the wires leave the
  # pocket northwards and the port buffers stand in the open strip. Placed freely, 36 such ports
  # came to 3.4 um of the south edge beside the keep-out, their buffers were stacked one a row in
  # the pocket's single site column, and global routing overflowed there (run T29: 20 overflows on
  # M4 and M6 in the gcells between the keep-out and the partition, which neither layer can cross).
  if { [regexp {^scan_(in|out)\[(\d+)\]$} $name] && [$port getNet] != "NULL" } {
    foreach iterm [[$port getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] != "fiord_subnet" } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if { $ok && $x < $keep_out + round(5 * $dbu) && $y < $keep_out } {
        lappend corner $name
      }
    }
  }
  if { [lsearch -exact $corner $name] >= 0 } {
    continue
  }
  switch -glob -- $name {
    in_* - out_* - step_strobe - clk - rst_n { lappend west $name }
    apb_* - pclk - presetn { lappend apb $name }
    scan_en - test_mode { lappend scan $name }
  }
}

# Find the mouths of the two channels between the partitions of the top row
set top_row {}
set top_edge 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fiord_subnet" } {
    set top_edge [expr { max($top_edge, [[$inst getBBox] yMax]) }]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fiord_subnet" && [[$inst getBBox] yMax] == $top_edge } {
    lappend top_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set top_row [lsort -integer -index 0 $top_row]
set mouths {}
for {set i 1} {$i < [llength $top_row]} {incr i} {
  lappend mouths [list [expr { double([lindex $top_row [expr { $i - 1 }] 1]) / $dbu }] \
    [expr { double([lindex $top_row $i 0]) / $dbu }]]
}
if { [llength $mouths] != 2 } {
  utl::error FLW 950 "pins: expected two channels between the top row's partitions, found [llength $mouths]"
}

# Keep the streams on the west edge above the keep-out. The APB with its clock and reset go on the
# north edge at the west channel mouth, and the top's own scan chains with the scan enable and test
# mode at the east one: the detailed router could cross the partitions on M7, but global routing
# gives M7 no capacity over them, so these nets take the channels. Placed freely, the scan enable
# landed under the south-west partition, and its port buffer found no free site (run T7). Split by
# count, the APB clock went to the other mouth than the APB slave's flops, and its tree's skew left
# hold misses of 77 ps that repair could not mend (run T8).
set corner_top [expr { $::env(FIORD_KEEP_OUT) + 30 }]
set_io_pin_constraint -pin_names $west -region left:$corner_top-[expr { round($height) }]
if { [llength $corner] > 0 } {
  set_io_pin_constraint -pin_names $corner -region left:$::env(FIORD_KEEP_OUT)-$corner_top
}
foreach mouth $mouths names [list [lsort -dictionary $apb] [lsort -dictionary $scan]] {
  lassign $mouth x0 x1
  set_io_pin_constraint -pin_names $names -region top:[format %.2f $x0]-[format %.2f $x1]
}

puts "pins: [llength $west] west, [llength $apb] APB and [llength $scan] scan in the channel mouths $mouths,\
  [llength $corner] partition scan pins beside the keep-out on the west edge up to $corner_top um"
