# Clock slew at the partitions' clock pins of the routed top, against the slew budget that the
# partition's timing views are corrected for (flow/scripts/view_corrections.tcl). One corner a session.
#
# Settings from the environment:
#   CPS_CORNER   slow, typical or fast
#   CPS_LIBERTY  the corner's cell and SRAM Liberty files
#   CPS_VIEW     the partition's Liberty view at that corner
#   CPS_NETLIST  the top's final netlist
#   CPS_SPEF     the top's extraction at that corner
#   CPS_BUDGETS  the file that sets the budget (array fiord_view_clock_slew)
#   CPS_COPIES   partition instances the top must hold

foreach name {CPS_CORNER CPS_LIBERTY CPS_VIEW CPS_NETLIST CPS_SPEF CPS_BUDGETS CPS_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock-pin slew: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CPS_CORNER)

if {[catch {
  # The budget as the view corrections set it
  set handle [open $::env(CPS_BUDGETS)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*array set fiord_view_clock_slew \{([^\}]*)\}} $text -> pairs]} {
    error "no fiord_view_clock_slew budget in $::env(CPS_BUDGETS)"
  }
  array set budget $pairs
  if {![info exists budget($corner)]} {
    error "no budget for corner $corner in $::env(CPS_BUDGETS)"
  }
  set limit $budget($corner)

  foreach lib $::env(CPS_LIBERTY) {
    read_liberty $lib
  }
  read_liberty $::env(CPS_VIEW)
  read_verilog $::env(CPS_NETLIST)
  link_design fiord_slv
  read_spef $::env(CPS_SPEF)

  # The clock as the top's constraints drive it; the slew does not depend on the arrival, so the
  # sign-off command's latency helper is not needed
  set_units -time ps -capacitance fF
  create_clock -name clk -period 1250 [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_propagated_clock [all_clocks]

  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name == fiord_subnet" *] {
    lappend pins [get_pins [get_full_name $inst]/clk]
  }
  if {[llength $pins] != $::env(CPS_COPIES)} {
    error "found [llength $pins] partition clock pins, expected $::env(CPS_COPIES)"
  }
  set worst 0.0
  set over 0
  foreach pin $pins {
    set value {}
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} {
        error "no $property at [get_full_name $pin] (read '$slew')"
      }
      lappend value $slew
    }
    set slew [tcl::mathfunc::max {*}$value]
    if {$slew <= 0.0} {
      error "slew $slew ps at [get_full_name $pin]: the clock does not reach it"
    }
    set verdict ok
    if {$slew > $limit} {
      set verdict OVER
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
    }
    puts [format "clock-pin slew: %-6s %-18s %7.2f ps (rise %.2f, fall %.2f) budget %d ps %s" \
            $corner [get_full_name $pin] $slew {*}$value $limit $verdict]
  }
  if {$over > 0} {
    puts [format "clock-pin slew: FAIL %s: %d of %d pins over the %d ps budget, worst %.2f ps" \
            $corner $over [llength $pins] $limit $worst]
    exit 1
  }
  puts [format "clock-pin slew: PASS %s: %d pins, worst %.2f ps, budget %d ps" $corner [llength $pins] $worst $limit]
} message]} {
  puts "clock-pin slew: FAIL $corner: $message"
  exit 1
}
exit 0
