# Hand-off abstract, netlists and constraints

# Read the session's settings
foreach name {HANDOFF_TASK HANDOFF_ODB HANDOFF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff: $name is not set"
  }
}
if { ![file readable $::env(HANDOFF_ODB)] } {
  error "handoff: cannot read $::env(HANDOFF_ODB)"
}
set task $::env(HANDOFF_TASK)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Write the abstract and the netlists, which need neither Liberty nor parasitics
if { $task eq "layout" } {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [[ord::get_db] getDbuPerMicron]
  set lef [file join $out $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The router's guards along the partitions' west and east edges (the top's global-route hook puts
  # an M7 obstruction 0.16 um wide on each) serve the routing only; they are no keep-out
  set guards {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set bbox [$inst getBBox]
      lappend guards [list [$bbox xMin] [$bbox yMin] [$bbox yMax]] [list [$bbox xMax] [$bbox yMin] [$bbox yMax]]
    }
  }
  proc handoff_is_guard { box guards dbu } {
    if { [$box getDX] > 0.2 * $dbu } {
      return 0
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach guard $guards {
      lassign $guard gx gy0 gy1
      if { $x == $gx && [$box yMin] == $gy0 && [$box yMax] == $gy1 } {
        return 1
      }
    }
    return 0
  }

  # Collect the keep-out boxes by layer
  set keep_out {}
  set skipped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if { [handoff_is_guard $box $guards $dbu] } {
      incr skipped
      continue
    }
    if { [dict exists $keep_out $layer] } {
      error "handoff: more than one obstruction on $layer, which the abstract cannot leave open"
    }
    dict set keep_out $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      { expr { double($value) / $dbu } }]
  }
  set obstructed [lsort [dict keys $keep_out]]
  puts "handoff: $skipped routing guards at the partitions' edges are no keep-out"

  # Add the cell layers where a placement blockage keeps every cell out of the same box
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      { expr { double($value) / $dbu } }]
    if { [$blockage isSoft] || $corners ni [dict values $keep_out] } {
      continue
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if { [$layer getType] in {IMPLANT MASTERSLICE} } {
        dict set keep_out [$layer getName] $corners
      }
    }
  }

  # Open the keep-out in the abstract. The abstract covers each used layer over the whole die,
  # which would hide the corner that the chip keeps for its own cells and wires below M8.
  if { [dict size $keep_out] } {
    set die [$block getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
      { expr { double($value) / $dbu } }] die_x0 die_y0 die_x1 die_y1
    set file [open $lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set obstructions 0
    set layer ""
    set opened {}
    foreach line $lines {
      if { [regexp {^\s*OBS\s*$} $line] } {
        set obstructions 1
      } elseif { $obstructions && [regexp {^\s*END\s*$} $line] } {
        set obstructions 0
      } elseif { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } {
        set layer $name
      } elseif { $obstructions && [dict exists $keep_out $layer]
          && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
        lassign [dict get $keep_out $layer] box_x0 box_y0 box_x1 box_y1

        # Carry a box that meets the die edge out to the shape's edge, since cells overhang the die,
        # then clip it to the shape
        if { $box_x0 <= $die_x0 } { set box_x0 [expr { min($box_x0, $x0) }] }
        if { $box_y0 <= $die_y0 } { set box_y0 [expr { min($box_y0, $y0) }] }
        if { $box_x1 >= $die_x1 } { set box_x1 [expr { max($box_x1, $x1) }] }
        if { $box_y1 >= $die_y1 } { set box_y1 [expr { max($box_y1, $y1) }] }
        set box_x0 [expr { max($box_x0, $x0) }]
        set box_y0 [expr { max($box_y0, $y0) }]
        set box_x1 [expr { min($box_x1, $x1) }]
        set box_y1 [expr { min($box_y1, $y1) }]
        if { $box_x0 >= $box_x1 || $box_y0 >= $box_y1 } {
          lappend kept $line
          continue
        }
        set pieces {}
        if { $box_x0 > $x0 } { lappend pieces [list $x0 $y0 $box_x0 $y1] }
        if { $box_x1 < $x1 } { lappend pieces [list $box_x1 $y0 $x1 $y1] }
        if { $box_y0 > $y0 } { lappend pieces [list $box_x0 $y0 $box_x1 $box_y0] }
        if { $box_y1 < $y1 } { lappend pieces [list $box_x0 $box_y1 $box_x1 $y1] }
        foreach piece $pieces {
          lappend kept "${indent}RECT [join [lmap value $piece { format %.4f $value }] { }] ;"
        }
        lappend opened $layer
        continue
      }
      lappend kept $line
    }
    foreach layer $obstructed {
      if { $layer ni $opened } {
        error "handoff: the abstract has no shape on $layer to open the keep-out in"
      }
    }
    set file [open $lef w]
    puts $file [join $kept \n]
    close $file
    puts "handoff: keep-out left open in the abstract on [join [lsort -dictionary $opened] {, }]"
  }
  puts "handoff: wrote $design.lef"

  # Collect fill, decap, tap, endcap and antenna masters by their LEF class
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
        lappend physical [$master getName]
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $physical } {
      incr count
    }
  }
  puts "handoff: $count physical cells of [llength $physical] masters left out of the logical netlist"

  write_verilog -remove_cells $physical [file join $out $design.v]
  write_verilog -include_pwr_gnd [file join $out ${design}_physical.v]
  puts "handoff: wrote $design.v and ${design}_physical.v"
  exit
}

# Check the timing inputs
foreach name {HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff: $name is not set"
  }
}
foreach file [list $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if { ![file readable $file] } {
    error "handoff: cannot read $file"
  }
}
set mode $::env(HANDOFF_MODE)
set corners {slow fast}
foreach corner $corners {
  set name [string toupper $corner]_LIB_FILES
  if { ![info exists ::env($name)] } {
    error "handoff: the flow settings give no $name"
  }
  foreach lib $::env($name) {
    if { ![file readable $lib] } {
      error "handoff: cannot read $lib ($name)"
    }
  }
}

# Load both corners, so that the reference register is the one nearest the mean arrival at each
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints on the built tree
if { $task eq "constraints" } {
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} elseif { $task eq "readback" } {
  read_sdc $::env(HANDOFF_SDC)
} else {
  error "handoff: unknown task $task"
}

# Report the worst slacks, which the read-back session must repeat
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
puts "handoff: $mode $task worst setup $setup ps, worst hold $hold ps"

# Write the resolved constraints
if { $task eq "constraints" } {
  set path [file join $out ${design}_${mode}.sdc]
  write_sdc -no_timestamp $path

  # Drop the repeated SRAM derates, which the timer writes once for each corner's copy of the library
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set derates {}
  foreach line $lines {
    if { [string match "set_timing_derate *" $line] } {
      if { $line in $derates } {
        continue
      }
      lappend derates $line
    }
    lappend kept $line
  }
  set file [open $path w]
  puts $file [join $kept \n]
  close $file
  puts "handoff: wrote ${design}_${mode}.sdc, [expr { [llength $lines] - [llength $kept] }] repeated derates dropped"
}
