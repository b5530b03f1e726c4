# Scripted ECO on the top's routed database: the violations that the detailed route left.
#
# Reads the router's last report (5_route_drc.rpt), takes the wires off every signal net that a
# violation names (from the second round on, also off the signal nets whose wires' box comes within a
# margin of it), and routes them again on the kept guides, the rest of the routing unchanged. A round ends when the router's
# report is clean; a round that leaves as many violations as it started with ends the ECO, which then
# fails. The routed database before the ECO is kept as 5_2_route_drt.odb, so that the stage can run
# again from it; the result replaces 5_2_route.odb.
#
# Environment (the flow's): RESULTS_DIR, REPORTS_DIR, NUM_CORES, PRE_DETAIL_ROUTE_TCL,
# DETAILED_ROUTE_END_ITERATION. FIORD_ECO_ROUNDS (default 3),
# FIORD_ECO_MARGIN (um around a violation, default 1.0).

source $::env(SCRIPTS_DIR)/load.tcl

set rounds [expr { [info exists ::env(FIORD_ECO_ROUNDS)] ? $::env(FIORD_ECO_ROUNDS) : 3 }]
set margin_um [expr { [info exists ::env(FIORD_ECO_MARGIN)] ? $::env(FIORD_ECO_MARGIN) : 1.0 }]
# The router's own report, kept beside the ECO's, so that the stage can run again from both
set report_in $::env(REPORTS_DIR)/5_route_drc_drt.rpt
if { ![file exists $report_in] } {
  if { ![file readable $::env(REPORTS_DIR)/5_route_drc.rpt] } {
    utl::error FLW 964 "route_eco: the detailed route's report $::env(REPORTS_DIR)/5_route_drc.rpt is missing"
  }
  file copy $::env(REPORTS_DIR)/5_route_drc.rpt $report_in
}
set kept $::env(RESULTS_DIR)/5_2_route_drt.odb
set routed $::env(RESULTS_DIR)/5_2_route.odb

# The violations of a router report: a list of {type sources layer x0 y0 x1 y1}
proc fiord_read_violations { file } {
  if { ![file readable $file] } {
    utl::error FLW 960 "route_eco: cannot read the router's report $file"
  }
  set violations {}
  set fh [open $file r]
  set type ""
  set sources {}
  while { [gets $fh line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> text] } {
      set sources [split [string trim $text]]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
        x0 y0 x1 y1 layer] } {
      lappend violations [list $type $sources $layer $x0 $y0 $x1 $y1]
    } elseif { [string trim $line] != "" } {
      close $fh
      utl::error FLW 961 "route_eco: unparsed line in $file: $line"
    }
  }
  close $fh
  return $violations
}

set violations [fiord_read_violations $report_in]
puts "route_eco: [llength $violations] violations in the router's report"
if { [llength $violations] == 0 } {
  puts "route_eco: nothing to mend"
  set fh [open $::env(RESULTS_DIR)/route_eco.txt w]
  puts $fh "violations 0 before, 0 after, 0 rounds"
  close $fh
  exit 0
}

if { ![file exists $kept] } {
  file copy $routed $kept
}
load_design 5_2_route_drt.odb 5_1_grt.sdc
# The detailed route's own settings: its hook (routing layers) and its arguments
source_step_tcl PRE DETAIL_ROUTE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round($margin_um * $dbu) }]

# The signal nets with wires, and the box of each net's wires
proc fiord_wire_boxes { block } {
  set boxes {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set box [$wire getBBox]
    if { $box == "" || $box == "NULL" } {
      continue
    }
    lappend boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The signal nets near a violation: its own sources, and the nets whose wires' box comes within the
# margin of it
proc fiord_nets_near { block boxes violation margin dbu } {
  # Boxes empty: the sources alone
  lassign $violation type sources layer x0 y0 x1 y1
  set nets {}
  foreach source $sources {
    if { [regexp {^net:(.*)$} $source -> name] } {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
  }
  set xl [expr { round($x0 * $dbu) - $margin }]
  set yl [expr { round($y0 * $dbu) - $margin }]
  set xh [expr { round($x1 * $dbu) + $margin }]
  set yh [expr { round($y1 * $dbu) + $margin }]
  foreach item $boxes {
    lassign $item net bx0 by0 bx1 by1
    if { $bx0 <= $xh && $bx1 >= $xl && $by0 <= $yh && $by1 >= $yl } {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set before [llength $violations]
set count $before
set round 0
while { $count > 0 && $round < $rounds } {
  incr round
  # The first round takes the wires off the violations' own nets; later rounds also off their neighbours
  set boxes [expr { $round > 1 ? [fiord_wire_boxes $block] : {} }]
  set nets {}
  foreach violation $violations {
    lappend nets {*}[fiord_nets_near $block $boxes $violation $margin $dbu]
  }
  set nets [lsort -unique $nets]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_eco: round $round: wires taken off [llength $nets] nets: [lrange [lsort $names] 0 40]"
  detailed_route {*}$arguments
  set violations [fiord_read_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set left [llength $violations]
  puts "route_eco: round $round: $left violations left (from $count)"
  if { $left >= $count } {
    set count $left
    break
  }
  set count $left
}

if { ![design_is_routed] } {
  utl::error FLW 962 "route_eco: unrouted nets after the ECO"
}
set fh [open $::env(RESULTS_DIR)/route_eco.txt w]
puts $fh "violations $before before, $count after, $round rounds"
close $fh
orfs_write_db $routed
file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
if { $count > 0 } {
  utl::error FLW 963 "route_eco: $count violations left after $round rounds"
}
puts "route_eco: $before violations mended in $round rounds"
