# Port registers clocked late: hang their clock pins higher up their own clock path
#
# The port registers (those that a top port reaches, or that reach one, through logic alone) are
# the registers against whose mean arrival the ports' budgets are stated, and sign-off holds each of
# them within FIORD_PORT_SKEW_PS of that mean (5% of the period). In T26 two of 519 were 82.6 ps late
# at the slow corner: the chain head u_schur/u_intake/g_buffer[6].data[19] and its neighbour, behind
# their word gate's own two-level tree. Each port register later than FIORD_PORT_SKEW_GOAL of the
# limit is moved from its clock net to the net that drives that net's buffer, and so on up, to the
# first net whose driver's arrival lies within the goal; it never passes a clock gate, so it keeps
# its gating. Early port registers are only reported. The moved pins' old and new nets are listed in
# ::fiord_port_skew_nets, so that their wires come off with the other touched nets.
#
# Needs the sign-off helper's clock arrival (its sdc.tcl) and a loaded, extracted design.

set ::fiord_port_skew_nets {}

# Registers that a top port reaches through logic alone, or that reach one, by the netlist's
# structure (the clock ports, the ports that func holds by case analysis, FIORD_PORT_SKEW_SKIP, and
# the partitions aside)
proc fiord_port_registers { } {
  set skip [expr { [info exists ::env(FIORD_PORT_SKEW_SKIP)] ? $::env(FIORD_PORT_SKEW_SKIP) : {scan_en test_mode} }]
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in [concat clk pclk $skip] } {
      continue
    }
    set forward [expr { [$bterm getIoType] eq "INPUT" }]
    set todo [list $net]
    set seen {}
    while { [llength $todo] > 0 } {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if { [dict exists $seen [$net getName]] || [dict size $seen] > 2000 } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] != "NULL" } {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Rising arrival (s) of clock clk at a pin, at the slow corner, midway between early and late
proc fiord_port_arrival { pin corner } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found clk $corner] } {
    return ""
  }
  return [dict get $found clk $corner]
}

# Moves the late port registers' clock pins (with dry 1, only counts them). A move that leaves a
# setup miss at the register's data or scan input is undone.
proc fiord_mend_port_skew { corner { dry 0 } } {
  set limit [expr { ([info exists ::env(FIORD_PORT_SKEW_PS)] ? $::env(FIORD_PORT_SKEW_PS) : 62.5) * 1e-12 }]
  set goal [expr { $limit * ([info exists ::env(FIORD_PORT_SKEW_GOAL)] ? $::env(FIORD_PORT_SKEW_GOAL) : 0.7) }]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name [fiord_port_registers] {
    set clk_pin [get_pins -quiet $name/CLK]
    if { $clk_pin == "" } {
      continue
    }
    set time [fiord_port_arrival $clk_pin $corner]
    if { $time ne "" } {
      dict set arrivals $name $time
    }
  }
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 985 "port skew: no port register on clk with an arrival at $corner"
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  puts [format "timing_eco: port skew: %d port registers on clk, mean arrival %.1f ps at %s" \
    [dict size $arrivals] [expr { $mean * 1e12 }] $corner]
  set moved 0
  dict for {name time} $arrivals {
    set off [expr { $time - $mean }]
    if { $off < -$goal } {
      puts [format "timing_eco: port skew: %s %.1f ps early, left" $name [expr { -$off * 1e12 }]]
      continue
    }
    if { $off <= $goal } {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
    set net [$iterm getNet]
    set target "NULL"
    set target_time $time
    # Walk up through buffers and inverter pairs' buffers only, never past a clock gate
    for {set step 0} {$step < 6} {incr step} {
      set driver "NULL"
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        break
      }
      set input [$inst findITerm A]
      set up [$input getNet]
      if { $up == "NULL" } {
        break
      }
      set up_time [fiord_port_arrival [get_pins [$input getName]] $corner]
      if { $up_time eq "" } {
        break
      }
      set target $up
      set target_time $up_time
      set net $up
      if { $up_time - $mean <= $goal } {
        break
      }
    }
    if { $target == "NULL" } {
      puts [format "timing_eco: port skew: %s %.1f ps late, no buffer above it" $name [expr { $off * 1e12 }]]
      continue
    }
    if { $dry } {
      incr moved
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    set worst 1.0
    foreach data {D SI} {
      set pin [get_pins -quiet $name/$data]
      if { $pin != "" } {
        set slack [get_property $pin slack_max]
        if { $slack ne "" && $slack ne "INF" } {
          set worst [expr { min($worst, $slack) }]
        }
      }
    }
    if { $worst < 0 } {
      $iterm disconnect
      $iterm connect $old
      puts [format "timing_eco: port skew: %s %.1f ps late, left: moved, its setup slack would be %.1f ps" \
        $name [expr { $off * 1e12 }] [expr { $worst * 1e12 }]]
      continue
    }
    lappend ::fiord_port_skew_nets [$old getName] [$target getName]
    incr moved
    puts [format "timing_eco: port skew: %s %.1f ps late, clock pin moved from %s to %s (its driver's input %.1f ps from the mean)" \
      $name [expr { $off * 1e12 }] [$old getName] [$target getName] [expr { ($target_time - $mean) * 1e12 }]]
  }
  puts "timing_eco: port skew: $moved clock pins [expr { $dry ? {to move} : {moved} }]"
  return $moved
}
