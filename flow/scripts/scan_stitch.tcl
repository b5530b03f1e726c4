# Scan chain stitching by location

set block [ord::get_db_block]

# Count the chains from the scan ports
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  utl::error FLW 930 "scan: no scan_in ports on [$block getName]"
}

# Place without pins first where the flow has not, so that every flop has a location
set scan_insts {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_insts $inst
  }
}
if { ![[lindex $scan_insts 0] isPlaced] } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Collect the scan flops with their locations
set flops {}
foreach inst $scan_insts {
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr { ($count + $chains - 1) / $chains }]
if { $length > $::env(FIORD_SCAN_MAX_LENGTH) } {
  utl::warn FLW 931 "scan: $count flops need chains of $length, above $::env(FIORD_SCAN_MAX_LENGTH)"
}

# Cut the flops into column bands of equal count, one band a chain. Each chain runs
# south down the west half of its band and back north up the east half, so that both
# of its ends lie near the north edge.
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr { $c * $count / $chains }] [expr { ($c + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr { $half - 1 }]]]
  set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
  lappend orders [concat $down $up]
}

# Stitch scan_in through each flop's SI to scan_out; SDFH has only QN, so the data inverts at each flop
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_port connect $net
  }
  foreach item [lindex $orders $c] {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $net
    }
  }

  # Free scan_out from its tie cell in the RTL, and remove the tie cell once it drives nothing
  set old_net [$out_port getNet]
  if { $old_net != "NULL" } {
    $out_port disconnect
    if { [llength [$old_net getBTerms]] == 0 } {
      set loads 0
      set ties {}
      foreach pin [$old_net getITerms] {
        if { [$pin isInputSignal] } {
          incr loads
        } elseif { [string match TIE* [[[$pin getInst] getMaster] getName]] } {
          lappend ties [$pin getInst]
        }
      }
      if { $loads == 0 } {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $net
  lappend lengths [llength [lindex $orders $c]]
}

puts "scan: $count flops in $chains chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops each"
