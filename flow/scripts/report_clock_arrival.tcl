# Clock arrival at the partitions

# Environment: FIORD_ARRIVAL_ODB, FIORD_ARRIVAL_CORNER (slow or fast), FIORD_ARRIVAL_SPEF (optional),
# FIORD_ARRIVAL_REPORT. One corner a session, as sign-off reads it.
set corner $::env(FIORD_ARRIVAL_CORNER)
set libs_name [string toupper $corner]_LIB_FILES
foreach lib $::env($libs_name) {
  read_liberty $lib
}
read_db $::env(FIORD_ARRIVAL_ODB)

# Read the extraction, else estimate from global routing or from placement with clock wires on M5
set source placement
if { [info exists ::env(FIORD_ARRIVAL_SPEF)] && $::env(FIORD_ARRIVAL_SPEF) ne "" } {
  read_spef $::env(FIORD_ARRIVAL_SPEF)
  set source extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [info exists ::env(FIORD_ARRIVAL_GLOBAL_ROUTE)] && $::env(FIORD_ARRIVAL_GLOBAL_ROUTE) eq "1" } {
    estimate_parasitics -global_routing
    set source "global routing estimate"
  } else {
    estimate_parasitics -placement
    set source "placement estimate"
  }
}
set ::clock_tree_built 1
source $::env(FIORD_SDC)
set_propagated_clock [all_clocks]

# Read a block's internal clock latency from its timing view: the mean of its clock tree path arcs
proc view_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value] } {
      error "arrival: no $kind arc in $lib_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

# Collect every register clock pin's arrival on clk, midway between early and late
set block [ord::get_db_block]
set arrivals [dict get [::clock_arrival::latencies {}] clk]
set registers {}
set partitions {}
set srams {}
dict for {pin corners} $arrivals {
  set time [expr { [lindex [dict values $corners] 0] * 1e12 }]
  switch -- [[[$pin instance] cell] name] {
    fiord_subnet { lappend partitions [list [get_full_name $pin] $time] }
    fakeram7_128x64 { lappend srams [list [get_full_name $pin] $time] }
    default { lappend registers $time }
  }
}
set registers [lsort -real $registers]
set count [llength $registers]
set mean [expr { [tcl::mathop::+ {*}$registers] / $count }]

# Find the partition view of this corner
set view ""
foreach lib $::env($libs_name) {
  if { [string match *fiord_subnet_*.lib $lib] } {
    set view $lib
  }
}
set internal [view_latency $view]

set report [open $::env(FIORD_ARRIVAL_REPORT) w]
puts $report "Corner $corner, $source"
puts $report [format "Top registers on clk: %d, mean %.1f ps, first %.1f, last %.1f, 5%% %.1f, 95%% %.1f" $count $mean \
  [lindex $registers 0] [lindex $registers end] [lindex $registers [expr { $count / 20 }]] \
  [lindex $registers [expr { $count * 19 / 20 }]]]
puts $report [format "Partition internal latency from %s: %.1f ps" [file tail $view] $internal]
puts $report [format "%-28s %9s %11s %11s" "Clock pin" "pin" "first flops" "from mean"]
foreach entry [lsort -index 0 -dictionary $partitions] {
  lassign $entry name time
  puts $report [format "%-28s %9.1f %11.1f %+11.1f" $name $time [expr { $time + $internal }] \
    [expr { $time + $internal - $mean }]]
}
foreach entry [lsort -index 0 -dictionary $srams] {
  lassign $entry name time
  puts $report [format "%-28s %9.1f %11s %+11.1f" $name $time "" [expr { $time - $mean }]]
}
close $report
puts "arrival: wrote $::env(FIORD_ARRIVAL_REPORT)"
