# Route ECO on the routed database

# Reroute the nets that detailed routing left with markers: their wires are destroyed, global
# routing gives them new guides, and the detailed router routes them again and checks the whole
# block. The routed database is rewritten in place, so that the flow's finish stages follow it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Collect the nets that the last report names
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set channel [open $report]
set text [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
set nets {}
foreach item $names {
  set name [string range $item 4 end]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco: net $name of $report is not in the database"
  }
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lappend nets $net
}
set markers [regexp -all {violation type:} $text]
puts "eco: $markers markers, [llength $nets] signal nets to reroute"
if { $markers == 0 } {
  puts "eco: nothing to do"
  exit 0
}
if { [llength $nets] == 0 } {
  error "eco: the markers name no signal net"
}

# Take out the fillers, reroute the nets and fill again
remove_fillers
global_route -start_incremental
foreach net $nets {
  puts "eco: rerouting [$net getName]"
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote 5_route.odb"
