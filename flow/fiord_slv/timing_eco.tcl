# Timing ECO on the top's routed database (make eco-top, after route_eco.tcl).
#
# The flow repairs hold, slew and capacitance on estimated parasitics. On the routed top the
# extraction differs: in T25 the global-route estimate put a partition's output net and the AND2
# behind it 40 ps slower than the extraction, so one partition-to-top path that the flow had met by
# 17 ps missed hold by 31.6 ps at the slow corner (sign-off gave the same figure), and 401 pins
# broke the slew limit at the slow or fast corner on about ten nets that global routing had drawn
# long in the Schur intake's multiplier. This stage mends them on the routed database with the
# flow's own extraction of the routed top: one round of repair_design, setup repair where setup is
# missed, and hold repair, only the new and resized cells legalized, the touched nets' wires taken
# off, then incremental global and detailed routing. A routed top that meets setup, hold and every
# slew and capacitance limit at both corners, and whose port registers are clocked within the port
# skew, is left as it is.
#
# Environment (the flow's): RESULTS_DIR, REPORTS_DIR, CORNERS, DONT_USE_CELLS, FASTROUTE_TCL,
# PRE_DETAIL_ROUTE_TCL, DETAILED_ROUTE_END_ITERATION, CELL_PAD_IN_SITES_DETAIL_PLACEMENT.
# FIORD_ECO_SPEF: the extraction of the routed top. FIORD_ECO_HOLD_MARGIN and
# FIORD_ECO_SETUP_MARGIN: margins of the repairs in ps (default 10 each). Writes timing_eco.txt (the
# figures before and after, and whether the database changed) and, when it changed, 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl

if { ![info exists ::env(FIORD_ECO_SPEF)] || ![file readable $::env(FIORD_ECO_SPEF)] } {
  utl::error FLW 980 "timing_eco: no readable extraction in FIORD_ECO_SPEF"
}
set margin [expr { [info exists ::env(FIORD_ECO_HOLD_MARGIN)] ? $::env(FIORD_ECO_HOLD_MARGIN) : 10 }]
set setup_margin [expr { [info exists ::env(FIORD_ECO_SETUP_MARGIN)] ? $::env(FIORD_ECO_SETUP_MARGIN) : 10 }]
set summary $::env(RESULTS_DIR)/timing_eco.txt
file delete -force $summary

load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FIORD_ECO_SPEF)
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst hold and setup slack (ps) and the slew and capacitance misses, over both corners. The misses
# are the pins that the passes below mend (fiord_slew_pins, fiord_cap_pins). On C2's second-round
# layout sta::max_capacitance_violation_count gave 0, and report_check_types -max_capacitance
# -violators listed nothing, while the same command's worst pin (-verbose) was
# u_schur/u_store/_14206_/Y at 23.729 fF against 23.040 at the fast corner, VIOLATED (the sign-off
# run's figure), so the round had been left unchanged with the miss in it.
proc fiord_figures { } {
  return [list [format %.2f [expr { [sta::worst_slack_cmd min] * 1e12 }]] \
    [format %.2f [expr { [sta::worst_slack_cmd max] * 1e12 }]] \
    [llength [fiord_slew_pins -max_slew]] [llength [fiord_cap_pins]]]
}
proc fiord_text { figures } {
  lassign $figures hold setup slew cap
  return "hold $hold ps, setup $setup ps, $slew slew and $cap capacitance misses"
}

# Slew misses that repair_design leaves. On T25's extraction it mended the three capacitance misses
# but left 344 slew misses on about ten nets, whose drivers it did not take up. Each such net's
# driver is sized up to the smallest equivalent cell whose loads then meet 85% of the limit, or,
# where a strong driver's wire makes the slew, a buffer goes in at the centre of the missing loads.
proc fiord_slew_pins { {check -max_slew} } {
  set file [file join $::env(RESULTS_DIR) timing_eco[string map {- _} $check].rpt]
  report_check_types $check -violators > $file
  set fh [open $file]
  set pins {}
  foreach line [split [read $fh] \n] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $fh
  return [lsort -unique $pins]
}
# Pins over their capacitance limit: those that report_check_types lists as violators, and its
# worst pin when that is violated, which the list can leave out (see fiord_figures)
proc fiord_cap_worst { } {
  set file [file join $::env(RESULTS_DIR) timing_eco_cap_worst.rpt]
  report_check_types -max_capacitance -verbose > $file
  set fh [open $file]
  set text [read $fh]
  close $fh
  if { [regexp {\nPin (\S+) [\^v]} $text -> name] && [string match *VIOLATED* $text] } {
    return $name
  }
  return ""
}
proc fiord_cap_pins { } {
  set pins [fiord_slew_pins -max_capacitance]
  set worst [fiord_cap_worst]
  if { $worst ne "" } {
    lappend pins $worst
  }
  return [lsort -unique $pins]
}
proc fiord_load_slew { net } {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}
# A pin by its full name, its brackets escaped so that they never read as a pattern
proc fiord_pin { name } {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}
# Buffers that the slew passes add are numbered across the passes
set ::fiord_slew_index 0
# With only, a dict whose keys are net names: misses on other nets are left
proc fiord_slew_nets { {only ""} } {
  set nets {}
  foreach name [fiord_slew_pins] {
    set pin [fiord_pin $name]
    if { $pin == "" } {
      error "timing_eco: slew miss on $name, which names no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" && ($only eq "" || [dict exists $only [get_full_name $net]]) } {
      dict lappend nets [get_full_name $net] $name
    }
  }
  return $nets
}
proc fiord_mend_slews { buffer {only ""} } {
  set limit 320.0
  set goal [expr { 0.85 * $limit }]
  set nets [fiord_slew_nets $only]
  set sized 0
  set buffered 0
  dict for {net_name pins} $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      puts "timing_eco: slew on $net_name, driven by no single cell pin, left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    if { [get_property $driver slew_max] > 0.9 * $limit } {
      set best ""
      set candidates {}
      # Drive strengths of the same function and threshold voltage, by the kit's names
      # (FUNCxDRIVE_ASAP7_75t_VT), none of them in the flow's don't-use list
      if { [regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} [get_name $cell] -> function suffix] } {
        foreach equiv [get_lib_cells -quiet */${function}x*_$suffix] {
          set equiv_name [get_name $equiv]
          if { ![regexp "^${function}x\[0-9p\]+f?_${suffix}\$" $equiv_name] } {
            continue
          }
          set banned 0
          foreach pattern [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }] {
            if { [string match $pattern $equiv_name] } {
              set banned 1
            }
          }
          if { !$banned && [get_property $equiv area] > [get_property $cell area] } {
            lappend candidates [list [get_property $equiv area] $equiv]
          }
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        set best [lindex $candidate 1]
        replace_cell $inst $best
        if { [fiord_load_slew $net] <= $goal } {
          break
        }
      }
      if { $best ne "" } {
        incr sized
        puts "timing_eco: [get_full_name $inst] [get_name $cell] -> [get_name $best], loads' slew [format %.1f [fiord_load_slew $net]] ps"
      } else {
        # No larger cell of the same function that the flow may use (the scan flops are all on the
        # don't-use list): every load goes behind a buffer beside the driver, which then drives only
        # that buffer's input. The clean run after 3b4a068 left an SDFHx1 at 323.4 ps at the slow
        # corner behind a wire buffer that repair_design had put on its net.
        set load_pins [get_pins -quiet -of_objects $net -filter "direction==input"]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
        insert_buffer -buffer_cell $buffer -net $net -load_pins $load_pins \
          -location [list [expr { $dx / double($dbu) }] [expr { $dy / double($dbu) }]] \
          -buffer_name fiord_slew_buf$::fiord_slew_index -net_name fiord_slew_net$::fiord_slew_index
        incr ::fiord_slew_index
        incr buffered
        puts "timing_eco: [get_full_name $inst] ([get_name $cell]) has no larger cell that the flow may use; its [llength $load_pins] loads behind $buffer beside it"
      }
    } else {
      set sx 0.0
      set sy 0.0
      set load_pins {}
      foreach name $pins {
        set pin [fiord_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        lappend load_pins $pin
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set cx [expr { $sx / [llength $pins] / $dbu }]
      set cy [expr { $sy / [llength $pins] / $dbu }]
      # Loads far from their driver get the buffer halfway along the wire, since at their centre
      # it would leave the long wire behind a weak driver (T32: one load 168 um from a BUFx2)
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
      set dx [expr { $dx / double($dbu) }]
      set dy [expr { $dy / double($dbu) }]
      if { abs($cx - $dx) + abs($cy - $dy) > 50.0 } {
        set cx [expr { ($cx + $dx) / 2.0 }]
        set cy [expr { ($cy + $dy) / 2.0 }]
      }
      insert_buffer -buffer_cell $buffer -net $net -load_pins $load_pins -location [list $cx $cy] \
        -buffer_name fiord_slew_buf$::fiord_slew_index -net_name fiord_slew_net$::fiord_slew_index
      incr ::fiord_slew_index
      incr buffered
      puts "timing_eco: [llength $pins] loads of $net_name behind $buffer at ([format %.2f $cx], [format %.2f $cy])"
    }
  }
  puts "timing_eco: slew: $sized drivers sized up, $buffered buffers"
}

# Capacitance misses that repair_design leaves (T26: u_schur/u_store/_14189_/Y, 23.3 fF against
# 23.04 at TT and FF after the ECO): each missing driver is sized up, one equivalent at a time, until
# the timer reports no capacitance miss on its pin
proc fiord_cap_missing { pin_name } {
  return [expr { $pin_name in [fiord_cap_pins] }]
}
proc fiord_mend_caps { } {
  set sized 0
  set mended {}
  # The worst pin is found one at a time, so the pass repeats until no pin is left that it has not
  # tried
  while { 1 } {
    set names {}
    foreach name [fiord_cap_pins] {
      if { $name ni $mended } {
        lappend names $name
      }
    }
    if { $names eq "" } {
      break
    }
    foreach name $names {
      lappend mended $name
      set pin [get_pins -quiet $name]
      if { $pin == "" || [get_property $pin direction] ne "output" } {
        puts "timing_eco: capacitance miss at $name, not a cell's output, left"
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -of_objects $inst]
      set from [get_name $cell]
      set candidates {}
      if { [regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $from -> function suffix] } {
        foreach equiv [get_lib_cells -quiet */${function}x*_$suffix] {
          set equiv_name [get_name $equiv]
          if { [regexp "^${function}x\[0-9p\]+f?_${suffix}\$" $equiv_name]
               && [get_property $equiv area] > [get_property $cell area] } {
            lappend candidates [list [get_property $equiv area] $equiv]
          }
        }
      }
      set to ""
      foreach candidate [lsort -real -index 0 $candidates] {
        set to [lindex $candidate 1]
        replace_cell $inst $to
        if { ![fiord_cap_missing $name] } {
          break
        }
      }
      if { $to ne "" } {
        incr sized
        puts "timing_eco: [get_full_name $inst] $from -> [get_name $to] for capacitance"
      } else {
        puts "timing_eco: capacitance miss at $name: no larger equivalent of $from"
      }
    }
  }
  puts "timing_eco: capacitance: $sized drivers sized up"
}

# Port registers clocked late (port_skew.tcl), on the sign-off helper's clock arrival
source /opt/signoff/sdc.tcl
source $::env(FIORD_FLOW)/fiord_slv/port_skew.tcl
set skew_corner [lindex $::env(CORNERS) 0]

set before [fiord_figures]
set late [fiord_mend_port_skew $skew_corner 1]
puts "timing_eco: before: [fiord_text $before], $late late port registers"
lassign $before hold setup slew cap
if { $hold >= 0 && $setup >= 0 && $slew == 0 && $cap == 0 && $late == 0 } {
  set fh [open $summary w]
  puts $fh "unchanged: [fiord_text $before], no late port register"
  close $fh
  puts "timing_eco: nothing to mend"
  exit 0
}

# Nets that meet a new, resized or moved cell (name -> dbNet), against the masters and places in cells
proc fiord_changed_nets { block cells } {
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [dict exists $cells $name] && [dict get $cells $name] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $changed $nets]
}

set block [ord::get_db_block]
# Each instance's master and place, and the placed cells locked, so that legalization moves only
# the cells that the repair adds or resizes
set cells {}
set locked {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
source_step_tcl PRE DETAIL_ROUTE
global_route -start_incremental
set moved [fiord_mend_port_skew $skew_corner]
repair_design -verbose
fiord_mend_slews BUFx6f_ASAP7_75t_L
fiord_mend_caps
# Repair setup where the routed extraction misses it, ahead of hold, whose repair keeps setup. In
# T30 global routing's repair had met setup by 0.9 ps, and the routed top missed it by 44.3 ps on a
# Schur path between the register tree and the sequencer's gated clock, 147 ps apart at slow.
if { $setup < 0 } {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
# Cells that the repairs resized are free to move again
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED"
       && [lindex [dict get $cells [$inst getName]] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
# The figures after the repair, on the old nets' extraction; the new nets have none (EST-0027)
set after [fiord_figures]
puts "timing_eco: after the repair: [fiord_text $after]"

# Slew misses on the legalized placement, which the repairs' new nets can bring: in T32 a BUFx2 that
# repair_design put on a 168 um wire in u_stream_in left 490 ps at the slow corner, after the slew
# pass above had run. The new and changed nets have no extraction, and the timer gave them no wire
# (EST-0027), so it could not see that wire: each round therefore estimates every net from the
# legalized placement and mends the misses on the nets that the ECO changed, which the detailed
# route will wire anew; the other nets keep their routed wires, judged above on the extraction.
# Up to three rounds, each legalizing only what it adds or resizes.
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [fiord_changed_nets $block $cells] changed_cells changed_nets
  estimate_parasitics -placement
  set missing [fiord_slew_nets $changed_nets]
  set misses 0
  dict for {net_name pins} $missing {
    incr misses [llength $pins]
  }
  puts "timing_eco: slew round $round: $misses misses on [dict size $missing] of the [dict size $changed_nets] changed nets, estimated on the legalized placement"
  if { $misses == 0 } {
    break
  }
  set masters {}
  set relock {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend relock [$inst getName]
    }
  }
  fiord_mend_slews BUFx6f_ASAP7_75t_L $changed_nets
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]
         && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $relock {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# The figures on the placement's estimate of every net; the final report's extraction and sign-off
# judge the routed result
puts "timing_eco: after the slew rounds (every net estimated from the placement): [fiord_text [fiord_figures]]"

# The wires of every net that meets a new, resized or moved cell come off
lassign [fiord_changed_nets $block $cells] changed nets
# and those of the nets whose clock pins port_skew.tcl moved
foreach name $::fiord_port_skew_nets {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set nets $name $net
  }
}
set wires 0
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "timing_eco: $changed cells added, resized or moved; wires taken off $wires nets"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_timing_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_timing_eco.log -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if { ![design_is_routed] } {
  utl::error FLW 981 "timing_eco: unrouted nets after the ECO"
}
set fh [open $::env(REPORTS_DIR)/5_5_timing_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $fh]]
close $fh

set fh [open $summary w]
puts $fh "changed: $changed cells, $moved port register clock pins moved, $wires nets rerouted, $violations router violations"
puts $fh "before: [fiord_text $before]"
puts $fh "after the repair (old nets extracted, new nets without wire): [fiord_text $after]"
close $fh
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $::env(REPORTS_DIR)/5_5_timing_eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
if { $violations > 0 } {
  utl::error FLW 982 "timing_eco: $violations router violations left"
}
puts "timing_eco: $changed cells changed, $violations router violations"
