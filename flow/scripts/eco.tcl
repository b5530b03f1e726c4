# Slew and route ECO on the routed database

# The extracted parasitics show slews over the Liberty limit at the load pins of some wide
# fanout nets, which repair_design does not see (it finds 1 violation where the timer reports
# 3,552 on the same estimate). This round reads the extraction, sizes up each driver of a net
# with such a load pin to the next drive strength of its family, legalizes with only those cells
# free, and reroutes every net of a resized cell together with the nets that the router's last
# report names. The routed database is rewritten in place, so that the flow's finish stages follow it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(FIORD_ECO_SPEF)

# Collect the nets that the router's last report names
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set text [read $channel]
close $channel
set marked {}
foreach item [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
  set net [$block findNet [string range $item 4 end]]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    lappend marked $net
  }
}
puts "eco: [regexp -all {violation type:} $text] router markers on [llength $marked] signal nets"

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Find the drivers of the nets with a load pin over its slew limit
set violations [sta::max_slew_violation_count]
report_check_types -max_slew -violators -format end > $::env(REPORTS_DIR)/eco_slew_before.rpt
set channel [open $::env(REPORTS_DIR)/eco_slew_before.rpt]
set drivers [dict create]
foreach line [split [read $channel] "\n"] {
  if { ![regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-} $line -> inst_name pin_name] } {
    continue
  }
  set net [get_nets -of_objects [get_pins $inst_name/$pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict incr drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
close $channel
puts "eco: $violations pins over their slew limit, on nets of [dict size $drivers] drivers"
if { $violations == 0 && [llength $marked] == 0 } {
  puts "eco: nothing to do"
  exit 0
}

# Size each driver up to the next drive strength of its family that the cell list keeps
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
set resized 0
set strongest {}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { ![regexp {^(.+?)x(\d+)(p\d+)?f?_ASAP7_75t_(\w+)$} $master -> base drive fraction vt] } {
    error "eco: cannot read the drive strength of $master ($name)"
  }
  set bigger ""
  foreach size {2 3 4 5 6 8 10 12 16 24} {
    foreach candidate [list ${base}x${size}_ASAP7_75t_$vt ${base}x${size}f_ASAP7_75t_$vt] {
      if { $bigger ne "" || $size <= $drive || [lsearch -exact $masters $candidate] < 0 } {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $candidate] } {
          set banned 1
        }
      }
      if { !$banned } {
        set bigger $candidate
      }
    }
  }
  if { $bigger eq "" } {
    lappend strongest $name
    continue
  }
  replace_cell $cell $bigger
  incr resized
}

# Split the loads of a driver that is already the strongest of its family: a buffer takes the half
# of the load pins farthest from it
set split 0
foreach name $strongest {
  set inst [$block findInst $name]
  lassign [$inst getLocation] dx dy
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" } {
    error "eco: $name drives no net"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [expr { abs($x - $dx) + abs($y - $dy) }] $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if { [llength $loads] < 2 } {
    error "eco: no stronger cell for $name, and its net has [llength $loads] loads to split"
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr { [llength $loads] / 2 }] end]
  set pins {}
  set sx 0
  set sy 0
  foreach load $far {
    lappend pins [sta::find_pin "[[lindex $load 3] getName]/[lindex $load 4]"]
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
  }
  set x [expr { $sx / [llength $far] / 1000.0 }]
  set y [expr { $sy / [llength $far] / 1000.0 }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  incr split
}
puts "eco: resized $resized drivers and split the loads of $split; [sta::max_slew_violation_count] pins over their slew limit on the old wires"

# Legalize with only the resized cells free
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] \
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of new, resized or moved cells, and the marked nets
set nets $marked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
puts "eco: rerouting [llength $nets] nets"
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote 5_route.odb"
