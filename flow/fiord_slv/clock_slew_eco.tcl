# Clock-pin slew ECO on the top's routed database (make eco-top, after timing_eco.tcl).
#
# Sign-off holds every register's clock pin to 60 ps of slew at the typical corner, which the flow
# does not check: it repairs at the slow and fast corners against Liberty's limits. In T28 two
# flops of a Schur store word (g_word[34].stored[28] and [24]) read 60.99 ps, 23 um from their
# group buffer (a BUFx6f of gated_clock.tcl) while its six other flops stood beside it. This stage
# reads the routed top at the typical corner with the extraction of the routed top, finds each
# register clock pin over FIORD_CLOCK_SLEW_TARGET ps (default 55, under the 60 ps limit) and swaps
# the cell that drives its net for the same cell in a faster threshold flavour (R to L to SL), which
# has the same footprint and pins, so that no wire changes. It fails where no faster flavour is
# left, or where a pin still reads over the limit afterwards.
#
# Environment (the flow's): RESULTS_DIR, CORNERS (typical alone), DONT_USE_CELLS.
# FIORD_ECO_SPEF: the extraction of the routed top. Writes clock_slew_eco.txt (the pins over the
# target before and after, and whether the database changed) and, when it changed, 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl

if { $::env(CORNERS) != "typical" } {
  utl::error FLW 990 "clock_slew_eco: run at the typical corner alone (CORNERS=typical), not '$::env(CORNERS)'"
}
if { ![info exists ::env(FIORD_ECO_SPEF)] || ![file readable $::env(FIORD_ECO_SPEF)] } {
  utl::error FLW 991 "clock_slew_eco: no readable extraction in FIORD_ECO_SPEF"
}
set target [expr { [info exists ::env(FIORD_CLOCK_SLEW_TARGET)] ? $::env(FIORD_CLOCK_SLEW_TARGET) : 55.0 }]
set limit 60.0
set summary $::env(RESULTS_DIR)/clock_slew_eco.txt
file delete -force $summary

load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FIORD_ECO_SPEF)

# Register clock pins over a slew (ps), worst first, as {pin slew}
proc fiord_slow_clock_pins { threshold } {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $threshold } {
      lappend found [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Read every register clock pin once, so that the worst figure is a measured one
set all_pins [fiord_slow_clock_pins -1.0]
if { [llength $all_pins] == 0 } {
  utl::error FLW 998 "clock_slew_eco: no register clock pin has a slew at the typical corner"
}
set before [fiord_slow_clock_pins $target]
set worst_before [lindex $all_pins 0 1]
puts [format "clock_slew_eco: %d of %d register clock pins over %.1f ps at the typical corner, worst %.2f ps" \
  [llength $before] [llength $all_pins] $target $worst_before]

# Swap each such pin's driver for the next faster flavour of the same cell
set flavours {_R _L _SL}
set swapped {}
foreach item $before {
  lassign $item pin slew
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach other [get_pins -of_objects $net] {
    if { [get_property $other direction] == "output" } {
      set driver [get_cells -of_objects $other]
    }
  }
  if { $driver == "" } {
    utl::error FLW 992 "clock_slew_eco: no cell drives [get_full_name $pin]"
  }
  set name [get_full_name $driver]
  if { [dict exists $swapped $name] } {
    continue
  }
  set master [get_property $driver ref_name]
  if { ![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> base flavour] } {
    utl::error FLW 993 "clock_slew_eco: $name is a $master, which has no threshold flavour"
  }
  set index [lsearch $flavours $flavour]
  if { $index + 1 >= [llength $flavours] } {
    utl::error FLW 994 "clock_slew_eco: $name is already the fastest flavour ($master); [get_full_name $pin] reads [format %.2f $slew] ps"
  }
  set faster $base[lindex $flavours [expr { $index + 1 }]]
  set lib_cell [get_lib_cells -quiet */$faster]
  if { $lib_cell == "" } {
    utl::error FLW 995 "clock_slew_eco: no $faster in the restricted view for $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $faster] } {
      utl::error FLW 996 "clock_slew_eco: $faster is a dont-use cell ($pattern), so $name stays a $master"
    }
  }
  replace_cell $driver $faster
  dict set swapped $name [list $master $faster $pin $slew]
  puts [format "clock_slew_eco: %s %s -> %s, its load %s read %.2f ps" $name $master $faster [get_full_name $pin] $slew]
}

set after [fiord_slow_clock_pins $target]
set over [fiord_slow_clock_pins $limit]
set worst_after [lindex [fiord_slow_clock_pins -1.0] 0 1]
puts [format "clock_slew_eco: after the swaps %d pins over %.1f ps, %d over the %.0f ps limit, worst %.2f ps" \
  [llength $after] $target [llength $over] $limit $worst_after]

set fh [open $summary w]
if { [dict size $swapped] == 0 } {
  puts $fh [format "unchanged: worst register clock-pin slew %.2f ps at the typical corner" $worst_before]
} else {
  puts $fh [format "changed: %d drivers swapped; worst register clock-pin slew %.2f ps before, %.2f ps after" \
    [dict size $swapped] $worst_before $worst_after]
  dict for {name entry} $swapped {
    lassign $entry master faster pin slew
    puts $fh "swapped $name $master $faster"
  }
}
close $fh

if { [llength $over] } {
  utl::error FLW 997 "clock_slew_eco: [llength $over] register clock pins still read over $limit ps, worst [get_full_name [lindex $over 0 0]]"
}
if { [dict size $swapped] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
