# Global routing reserves of the top on M2 and M3, set just before global routing so that placement
# keeps the floorplan's reserves (fastroute.tcl).
#
# In T18's detailed route, 56% of the first pass's 33,520 violations lay on M2 and 26% on M3
# (end-of-line keep-out, shorts and spacing by the cell pins), while global routing had filled M2 to
# only a fifth of its capacity: the 0.25 reserve left the router too many wires to fit between the
# pins on M2. A reserve of 0.5 on M2 and 0.35 on M3 moves that demand up (T18's tree: M2 demand
# 335,393 -> 258,194, no overflow), as the partition's and other blocks' larger reserves did.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# The partitions' edges (runs T19, T23 and T24: their detailed routes each kept the same last
# violations, all at the partitions' edges, and no pass mended them):
#
# 1. Ground and supply straps of the cell grid on M5 end 0.195 um short of the north partitions'
#    south edge. Where a partition's M5 pin lies beside such a strap (up_data[169]: 48 nm, [229]:
#    24 nm), the only way into the pin is a VIA45 just outside the edge, whose M5 enclosure then
#    breaks the wide strap's spacing at its end. Each strap end within 0.5 um of a partition edge
#    and within 0.25 um of one of its M5 pins is cut back by four rows (1.08 um), with the vias in
#    the cut part; the rails there are fed by the neighbouring straps, 5.4 um away.
# 2. One reset net ran on the M7 track that lies on the east partitions' west edge, and its VIA67's
#    M6 enclosure (0.027 um each side) reached into the partition's M6 obstruction. An M7 routing
#    obstruction 0.08 um each side of every partition's west and east edge keeps those vias off.
proc fiord_partition_edges {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m7 [$tech findLayer M7]
  set reach [expr { round(0.5 * $dbu) }]
  set near [expr { round(0.25 * $dbu) }]
  set cut [expr { round(1.08 * $dbu) }]
  set half [expr { round(0.08 * $dbu) }]

  # The partitions' M5 pins at their south and north edges, in the top's coordinates
  set pins {}
  set partitions {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lappend partitions $inst
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set on_m5 0
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] eq $m5 } {
            set on_m5 1
          }
        }
      }
      if { !$on_m5 } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$pin yMin] == [$box yMin] } {
        lappend pins [list [$pin xMin] [$pin xMax] [$box yMin] south]
      } elseif { [$pin yMax] == [$box yMax] } {
        lappend pins [list [$pin xMin] [$pin xMax] [$box yMax] north]
      }
    }
  }
  if { [llength $partitions] == 0 || [llength $pins] == 0 } {
    error "partition edges: found [llength $partitions] partitions and [llength $pins] M5 edge pins"
  }

  set trimmed 0
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set straps {}
      set vias {}
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          lappend vias $sbox
        } elseif { [$sbox getTechLayer] eq $m5 } {
          lappend straps $sbox
        }
      }
      foreach strap $straps {
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        set end ""
        foreach pin $pins {
          lassign $pin px0 px1 edge side
          set gap [expr { max($px0 - $x1, $x0 - $px1) }]
          if { $gap >= $near } {
            continue
          }
          if { $side eq "south" && $y1 <= $edge && $y1 > $edge - $reach } {
            set end top
          } elseif { $side eq "north" && $y0 >= $edge && $y0 < $edge + $reach } {
            set end bottom
          }
        }
        if { $end eq "" } {
          continue
        }
        if { $end eq "top" } {
          set ny0 $y0
          set ny1 [expr { $y1 - $cut }]
          set lo $ny1
          set hi $y1
        } else {
          set ny0 [expr { $y0 + $cut }]
          set ny1 $y1
          set lo $y0
          set hi $ny0
        }
        set type [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $m5 $x0 $ny0 $x1 $ny1 $type
        incr trimmed
        set keep {}
        foreach via $vias {
          set cx [expr { ([$via xMin] + [$via xMax]) / 2 }]
          set cy [expr { ([$via yMin] + [$via yMax]) / 2 }]
          if { $cx >= $x0 && $cx <= $x1 && (($end eq "top" && $cy > $lo && $cy <= $hi)
                                           || ($end eq "bottom" && $cy >= $lo && $cy < $hi)) } {
            odb::dbSBox_destroy $via
            incr removed
          } else {
            lappend keep $via
          }
        }
        set vias $keep
      }
    }
  }

  set obstructions 0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      odb::dbObstruction_create $block $m7 [expr { $x - $half }] [$box yMin] [expr { $x + $half }] [$box yMax]
      incr obstructions
    }
  }
  puts "partition edges: [llength $pins] M5 edge pins; $trimmed M5 strap ends cut back with $removed vias; $obstructions M7 obstructions"
}
fiord_partition_edges
