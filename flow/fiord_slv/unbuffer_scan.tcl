# Take the port buffers off the nets that join a top port straight to a partition pin
#
# The partitions' scan pins face the die edge across the routing margin, where the top's scan
# ports sit opposite them. The flow buffers every port, and with no rows under a partition those
# buffers land in the nearest channel or strip, up to 150 um away, which drew the nets along the
# margin and past the keep-out (run T6: 3,607 global-route overflows, all in the south-west).
# Without the buffer, each such net is a short hop from the port to the partition pin.

set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [[$inst getMaster] getType] == "CORE" } {
    set signal {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        lappend signal $iterm
      }
    }
    if { [llength $signal] != 2 } {
      continue
    }
    set port_side 0
    set partition_side 0
    foreach iterm $signal {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lappend others $other
        }
      }
      if { [llength [$net getBTerms]] == 1 && [llength $others] == 0 } {
        incr port_side
      } elseif { [llength [$net getBTerms]] == 0 && [llength $others] == 1 \
                 && [[[lindex $others 0] getInst] getMaster] != "NULL" \
                 && [[[[lindex $others 0] getInst] getMaster] getName] == "fiord_subnet" } {
        incr partition_side
      }
    }
    if { $port_side == 1 && $partition_side == 1 } {
      lappend found $inst
    }
  }
}
if { [llength $found] == 0 } {
  utl::error FLW 951 "unbuffer: no port buffer between a port and a partition pin"
}
# remove_buffers refuses port buffers (RSZ-0097), so join the partition pin to the port's net by odb
# and delete the buffer and its inner net
foreach inst $found {
  set port_net {}
  set inner_net {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] == 1 } {
      set port_net $net
    } else {
      set inner_net $net
    }
  }
  set pin {}
  foreach other [$inner_net getITerms] {
    if { [$other getInst] != $inst } {
      set pin $other
    }
  }
  odb::dbInst_destroy $inst
  $pin disconnect
  $pin connect $port_net
  odb::dbNet_destroy $inner_net
}
# Every partition chain end now lies on a port's net, with no cell between them
set left 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fiord_subnet" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] \
         && ($net == "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1) } {
      incr left
    }
  }
}
if { $left > 0 } {
  utl::error FLW 952 "unbuffer: $left partition chain ends do not reach their port directly"
}
puts "unbuffer: removed [llength $found] port buffers between top ports and partition pins"
