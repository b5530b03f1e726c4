# Scan chain order along the clock tree

# Chains stitched by location hop between neighbouring flops that hang on different branches
# of the tree, and every such hop sees the whole uncommon part of both clock paths, derated, as
# hold skew. Once the tree is built, each group's flops are re-stitched in the tree's depth-first
# order: flops of one leaf follow each other, and a hop between leaves mostly joins two siblings.
# Each chain keeps its ports; its segment of the order is the one whose ends lie nearest them.

set block [ord::get_db_block]

proc fiord_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc fiord_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Order items {object x y} by nearest neighbour from a start point
proc fiord_nearest_order { items start } {
  set order {}
  set here $start
  while { [llength $items] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [fiord_distance [lrange $item 1 2] $here]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here [lrange $item 1 2]
  }
  return $order
}

# Depth-first walk of a clock net: its own scan flops first, then the buffers, inverters and
# clock gates below it, each by nearest neighbour from where the walk stands
proc fiord_tree_walk { net here } {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    if { [string match SDFH* $name] && $pin eq "CLK" } {
      lappend flops [list $inst $x $y]
    } elseif { $pin eq "A" || ($pin eq "CLK" && [string match ICG* $name]) } {
      set out [fiord_output_net $inst]
      if { $out != "NULL" } {
        lappend branches [list $out $x $y]
      }
    }
  }
  set order {}
  foreach item [fiord_nearest_order $flops $here] {
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
  }
  foreach item [fiord_nearest_order $branches $here] {
    set below [fiord_tree_walk [lindex $item 0] [lrange $item 1 2]]
    set order [concat $order [lindex $below 0]]
    if { [llength [lindex $below 0]] > 0 } {
      set here [lindex $below 1]
    }
  }
  return [list $order $here]
}

# Scan input reached from a net, through buffers only: {net SI-pin}
proc fiord_scan_load { net } {
  set todo [list $net]
  set seen 0
  while { [llength $todo] > 0 && $seen < 64 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [string match SDFH* $name] } {
        return [list $net $iterm]
      }
      if { $pin eq "A" && [string match BUF* $name] } {
        set out [fiord_output_net $inst]
        if { $out != "NULL" } {
          lappend todo $out
        }
      }
    }
  }
  return {}
}

# Net that carries a chain's scan_in to its first flop
proc fiord_chain_start { bterm } {
  set found [fiord_scan_load [$bterm getNet]]
  if { [llength $found] == 0 } {
    utl::error FLW 960 "scan order: no flop behind [$bterm getName]"
  }
  return [lindex $found 0]
}

# Pin that joins scan_out to the last flop, walking back from the port through buffers: the
# nearest pin to the flop whose net, and every net after it, carries only the port's own path.
# Where the flow's repair buffered the last flop's output for its functional loads and the port
# together, the walk stops at that shared net, so that re-stitching moves only the port's path and
# never a functional load. (Run T25 moved the buffers of such shared nets, with their functional
# loads, to the new last flops: 349 registers and two partition inputs of the routed top then
# differed from synthesis in sign-off's equivalence check.)
proc fiord_chain_end { bterm } {
  set sink $bterm
  set net [$bterm getNet]
  set movable 1
  for {set step 0} {$step < 8} {incr step} {
    set driver "NULL"
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { [string match SDFH* $name] } {
      return $sink
    }
    if { ![string match BUF* $name] } {
      break
    }
    if { $loads > 1 } {
      set movable 0
    }
    set input [$inst findITerm A]
    if { $movable } {
      set sink $input
    }
    set net [$input getNet]
  }
  utl::error FLW 961 "scan order: no flop ahead of [$bterm getName]"
}

# Flops of a chain, from its scan_in
proc fiord_chain_flops { start } {
  set flops {}
  set net $start
  while { 1 } {
    set found [fiord_scan_load $net]
    if { [llength $found] == 0 } {
      return $flops
    }
    set inst [[lindex $found 1] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" || [llength $flops] > 1000 } {
      utl::error FLW 962 "scan order: chain from [$start getName] is broken"
    }
  }
}

proc fiord_pin_xy { pin } {
  if { [string match *dbBTerm* $pin] } {
    return [lrange [$pin getFirstPinLocation] end-1 end]
  }
  lassign [$pin getAvgXY] ok x y
  return [list $x $y]
}

# Remove buffers left driving nothing once the old scan nets lose their loads
proc fiord_remove_dead { net } {
  set block [ord::get_db_block]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      set driver $iterm
    }
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { [string match SDFH* [[$inst getMaster] getName]] || $input == "NULL" } {
      return
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::fiord_removed
    set net $upstream
  }
}

set ::fiord_removed 0
set total_leaf_hops 0
set total_hops 0
foreach {first last clock} $::env(FIORD_SCAN_GROUPS) {
  set port [$block findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 963 "scan order: no clock port $clock"
  }
  lassign [fiord_pin_xy $port] px py
  set order [lindex [fiord_tree_walk [$port getNet] [list $px $py]] 0]

  # Chains of the group as they stand
  set starts {}
  set ends {}
  set members {}
  for {set c $first} {$c <= $last} {incr c} {
    set start [fiord_chain_start [$block findBTerm "scan_in\[$c\]"]]
    dict set starts $c $start
    dict set ends $c [fiord_chain_end [$block findBTerm "scan_out\[$c\]"]]
    foreach inst [fiord_chain_flops $start] {
      dict set members [$inst getName] $c
    }
  }
  set tree_names {}
  foreach inst $order {
    lappend tree_names [$inst getName]
  }
  if { [llength $order] != [dict size $members] || [llength [lsort -unique $tree_names]] != [llength $order] } {
    utl::error FLW 964 "scan order: $clock tree reaches [llength $order] scan flops, chains $first to $last hold [dict size $members]"
  }
  foreach name $tree_names {
    if { ![dict exists $members $name] } {
      utl::error FLW 965 "scan order: $name is on the $clock tree but on no chain $first to $last"
    }
  }

  # Cut the order into segments of equal length
  set chains [expr { $last - $first + 1 }]
  set count [llength $order]
  set segments {}
  for {set s 0} {$s < $chains} {incr s} {
    lappend segments [lrange $order [expr { $s * $count / $chains }] [expr { ($s + 1) * $count / $chains - 1 }]]
  }

  # Give each chain the free segment, either way round, whose ends lie nearest its ports
  set costs {}
  for {set c $first} {$c <= $last} {incr c} {
    set in_xy [fiord_pin_xy [$block findBTerm "scan_in\[$c\]"]]
    set out_xy [fiord_pin_xy [$block findBTerm "scan_out\[$c\]"]]
    for {set s 0} {$s < $chains} {incr s} {
      set head [lrange [[lindex $segments $s 0] getLocation] 0 1]
      set tail [lrange [[lindex $segments $s end] getLocation] 0 1]
      set forward [expr { [fiord_distance $in_xy $head] + [fiord_distance $tail $out_xy] }]
      set backward [expr { [fiord_distance $in_xy $tail] + [fiord_distance $head $out_xy] }]
      lappend costs [list [expr { min($forward, $backward) }] $c $s [expr { $backward < $forward }]]
    }
  }
  set taken_chains {}
  set taken_segments {}
  set assignment {}
  foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost c s reverse
    if { [dict exists $taken_chains $c] || [dict exists $taken_segments $s] } {
      continue
    }
    dict set taken_chains $c 1
    dict set taken_segments $s 1
    set segment [lindex $segments $s]
    if { $reverse } {
      set segment [lreverse $segment]
    }
    dict set assignment $c $segment
  }

  # Take every scan input of the group off its net, then stitch the new order
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  for {set c $first} {$c <= $last} {incr c} {
    set net [dict get $starts $c]
    set previous "NULL"
    foreach inst [dict get $assignment $c] {
      [$inst findITerm SI] connect $net
      if { $previous != "NULL" } {
        incr total_hops
        if { [[[$inst findITerm CLK] getNet] getName] eq [[[$previous findITerm CLK] getNet] getName] } {
          incr total_leaf_hops
        }
      }
      set previous $inst
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $output connect $net
      }
    }
    set sink [dict get $ends $c]
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
    $sink connect $net
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      fiord_remove_dead $net
    }
  }
  puts "scan order: $count flops on $clock in chains $first to $last along the tree"
}
puts "scan order: $total_leaf_hops of $total_hops hops inside one leaf, $::fiord_removed scan buffers removed"
