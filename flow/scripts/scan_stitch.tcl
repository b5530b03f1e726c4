# Scan chain stitching by location

set block [ord::get_db_block]

# Chains by clock: FIORD_SCAN_GROUPS lists {first last clock} for each group of chains, where
# clock is the port that clocks every flop of those chains. Without it, every scan_in port
# from 0 up is one group, on any clock.
set groups {}
if { [info exists ::env(FIORD_SCAN_GROUPS)] && $::env(FIORD_SCAN_GROUPS) ne "" } {
  foreach {first last clock} $::env(FIORD_SCAN_GROUPS) {
    lappend groups [list $first $last $clock]
  }
} else {
  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
    incr chains
  }
  lappend groups [list 0 [expr { $chains - 1 }] *]
}
foreach group $groups {
  lassign $group first last clock
  for {set c $first} {$c <= $last} {incr c} {
    if { [$block findBTerm "scan_in\[$c\]"] == "NULL" || [$block findBTerm "scan_out\[$c\]"] == "NULL" } {
      utl::error FLW 930 "scan: no scan_in or scan_out port for chain $c on [$block getName]"
    }
  }
}

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc fiord_clock_root { iterm } {
  set seen 0
  while { $seen < 64 } {
    incr seen
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if { $candidate != "NULL" } {
        set next $candidate
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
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

# Collect the scan flops with their locations and clocks
set flops_by_clock {}
foreach inst $scan_insts {
  lassign [$inst getLocation] x y
  set clock [fiord_clock_root [$inst findITerm CLK]]
  if { $clock eq "" } {
    utl::error FLW 932 "scan: no clock port found behind [$inst getName]/CLK"
  }
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
set claimed {}
foreach group $groups {
  lassign $group first last clock
  foreach name [dict keys $flops_by_clock] {
    if { [string match $clock $name] } {
      lappend claimed $name
    }
  }
}
foreach name [dict keys $flops_by_clock] {
  if { [lsearch -exact $claimed $name] < 0 } {
    utl::error FLW 933 "scan: [llength [dict get $flops_by_clock $name]] flops on clock $name belong to no chain group"
  }
}

# Cut each group's flops into column bands of equal count, one band a chain. Each chain runs
# south down the west half of its band and back north up the east half, so that both
# of its ends lie near the north edge.
set orders {}
set total 0
foreach group $groups {
  lassign $group first last clock
  set flops {}
  foreach name [dict keys $flops_by_clock] {
    if { [string match $clock $name] } {
      set flops [concat $flops [dict get $flops_by_clock $name]]
    }
  }
  set chains [expr { $last - $first + 1 }]
  set count [llength $flops]
  incr total $count
  if { $count < $chains } {
    utl::error FLW 934 "scan: $count flops on clock $clock for $chains chains"
  }
  set length [expr { ($count + $chains - 1) / $chains }]
  if { $length > $::env(FIORD_SCAN_MAX_LENGTH) } {
    utl::error FLW 931 "scan: $count flops on $clock need chains of $length, above $::env(FIORD_SCAN_MAX_LENGTH)"
  }
  set flops [lsort -integer -index 1 $flops]
  for {set c 0} {$c < $chains} {incr c} {
    set band [lrange $flops [expr { $c * $count / $chains }] [expr { ($c + 1) * $count / $chains - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
    dict set orders [expr { $first + $c }] [concat $down $up]
  }
  puts "scan: $count flops on clock $clock in chains $first to $last"
}
set count $total

# Stitch scan_in through each flop's SI to scan_out; SDFH has only QN, so the data inverts at each flop
set lengths {}
foreach c [dict keys $orders] {
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_port connect $net
  }
  foreach item [dict get $orders $c] {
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
  lappend lengths [llength [dict get $orders $c]]
}

puts "scan: $count flops in [dict size $orders] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops each"
