# Placed timing and size report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(FIORD_REPORT) w]
set block [ord::get_db_block]

# Count cells by kind
set cells 0
set flops 0
set scan_flops 0
set gates 0
set slvt 0
set taps 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } {
    incr taps
    set cell_area [expr { $cell_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDFH* $name] } { incr scan_flops }
  if { [string match ICG* $name] } { incr gates }
  if { [$master isSequential] && ![string match ICG* $name] } { incr flops }
  if { [string match *_ASAP7_75t_SL $name] } { incr slvt }
  if { [regexp {^(BUF|HB)} $name] } { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / 1.0e6 }]
set die [$block getDieArea]

puts $report "Cells (taps and macros apart): $cells"
puts $report "Flops: $flops, of which scan flops: $scan_flops"
puts $report "Clock gates: $gates"
puts $report "Buffers: $buffers"
puts $report [format "SLVT share: %.1f%%" [expr { 100.0 * $slvt / $cells }]]
puts $report "Tap cells: $taps"
puts $report [format "Die: %.2f x %.2f um" [expr { [$die dx] / 1000.0 }] [expr { [$die dy] / 1000.0 }]]
puts $report [format "Core: %.2f x %.2f um, %.1f um2" [expr { [$core dx] / 1000.0 }] [expr { [$core dy] / 1000.0 }] $core_area]
puts $report [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "Utilization (cells, taps and macros over the core): %.1f%%" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Report setup at the slow corner with the SDC's derates
puts $report ""
puts $report "WNS: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "TNS: [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "Setup violations: [sta::endpoint_violation_count max]"
puts $report ""

# Trace the worst paths: start, end, slack and logic depth
puts $report "Worst paths (slack ps, logic depth, start, end):"
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]

  # Start at the launching register's clock pin, not at the clock port
  if { [[lindex $pins 0] is_top_level_port] && [string match */CLK [get_full_name [lindex $pins 1]]] } {
    set pins [lrange $pins 1 end]
  }
  set depth 0
  foreach pin [lrange $pins 1 end] {
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      incr depth
    }
  }
  puts $report [format "  %8.1f %3d  %s -> %s" [expr { [$path_end slack] * 1e12 }] [expr { $depth - 1 }] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(FIORD_REPORT).paths
puts [exec cat $::env(FIORD_REPORT)]

# Draw the layout picture
if { [info exists ::env(FIORD_IMAGE)] } {
  source [file dirname [info script]]/layout_image.tcl
}
