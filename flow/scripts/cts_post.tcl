# After the clock tree: SRAM clock pins back on the register tree, then timing repair
# against the port budgets at the built tree's mean arrival

global fiord_macro_clocks
set block [ord::get_db_block]

# Nets in the tree below a root net, through the tree builder's buffers and inverters
proc fiord_tree_nets { root } {
  set found [list $root]
  set todo [list $root]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![string match clkbuf* [$inst getName]] && ![string match clkinv* [$inst getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend found [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

# Does a net drive a register clock pin
proc fiord_drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match *F* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      return 1
    }
  }
  return 0
}

foreach entry $fiord_macro_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok px py
  set best "NULL"
  set best_distance 0
  foreach net [fiord_tree_nets $root] {
    if { ![fiord_drives_registers $net] } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr { abs($dx - $px) + abs($dy - $py) }]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 942 "cts: no register leaf under $net_name for $inst_name"
  }
  $iterm connect $best
  utl::info FLW 943 "cts: $inst_name/clk on leaf [$best getName], [expr { $best_distance / 1000.0 }] um from its driver"
}

# The tree is built: propagate clocks and take the port budgets from the mean arrival
set ::clock_tree_built 1
source $::env(FIORD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Repair setup with a margin here (FIORD_CTS_SETUP_MARGIN, ps): global route's parasitics read
# about 50 ps worse than the placement estimate on the partition, and repair after global route is slow
set saved_margin $::env(SETUP_SLACK_MARGIN)
if { [info exists ::env(FIORD_CTS_SETUP_MARGIN)] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(FIORD_CTS_SETUP_MARGIN)
}
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $saved_margin
# Hold buffers that repair drops far from any free site fail the default search window;
# legalize those once more within 100 um by 50 um, about four times the default window
set result [catch { detailed_placement } msg]
if { $result != 0 } {
  utl::warn FLW 944 "cts: detailed placement after repair failed ($msg); trying a wider window"
  set result [catch { detailed_placement -max_displacement {100 50} } msg]
}
if { $result != 0 } {
  error "cts: detailed placement after repair failed: $msg"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
