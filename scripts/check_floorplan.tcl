# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set settings_file $::env(CHECK_SETTINGS)
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "" }]
set failures 0

proc verdict { item passed detail } {
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# Targets by level
set targets {
  fiord_subnet { utilization 54 tolerance 2 signal_layer M6 supply_layer M6 chain_length 250 keep_out {} channel {} }
  fiord_slv { utilization {} tolerance {} signal_layer M7 supply_layer M9 chain_length 250 keep_out {0 0 40 40} channel 12 }
}
if { ![dict exists $targets $level] } {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
puts "check_floorplan: $level, settings $settings_file"

# Read the flow settings
set settings [dict create]
set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*(?:export\s+|override\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel

proc setting { name } {
  if { [dict exists $::settings $name] } {
    return [dict get $::settings $name]
  }
  return ""
}

# Check the settings
set layer [setting MAX_ROUTING_LAYER]
verdict "settings routing layer" [expr { $layer == [dict get $target signal_layer] }] \
  "MAX_ROUTING_LAYER '$layer', target [dict get $target signal_layer]"
if { [dict get $target utilization] != "" } {
  set utilization [setting CORE_UTILIZATION]
  verdict "settings utilization" [expr { $utilization == [dict get $target utilization] }] \
    "CORE_UTILIZATION '$utilization', target [dict get $target utilization]%"
  set aspect [setting CORE_ASPECT_RATIO]
  verdict "settings outline" [expr { $aspect != "" && $aspect >= 1 / 1.2 && $aspect <= 1.2 }] \
    "CORE_ASPECT_RATIO '$aspect', at most 1.2 either way"
}

if { $odb_file == "" } {
  puts "SKIP database items: no database given for $level (placement, pins, macros, chains, wires)"
  puts "check_floorplan: $failures failed"
  exit [expr { $failures > 0 }]
}
if { ![file exists $odb_file] } {
  verdict "database" 0 "$odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# Measure utilization: cells, taps and macros over the core
if { [dict get $target utilization] != "" } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER} || [string match FILL* [$master getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set measured [expr { 100.0 * $area / (double([$core dx]) * [$core dy]) }]
  set goal [dict get $target utilization]
  verdict "utilization" [expr { abs($measured - $goal) <= [dict get $target tolerance] }] \
    [format "%.1f%% of a %s x %s um core, target %s +/- %s" $measured [um [$core dx]] [um [$core dy]] \
      $goal [dict get $target tolerance]]
}
set aspect [expr { double([$die dx]) / [$die dy] }]
verdict "outline" [expr { $aspect <= 1.2 && $aspect >= 1 / 1.2 }] \
  [format "die %s x %s um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]

# Find the die edge that a port lies on
proc port_edge { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west [expr { $x - [$::die xMin] }] east [expr { [$::die xMax] - $x }] \
    south [expr { $y - [$::die yMin] }] north [expr { [$::die yMax] - $y }]]
  set best ""
  foreach {edge distance} $distances {
    if { $best == "" || $distance < $best_distance } {
      set best $edge
      set best_distance $distance
    }
  }
  return [list $best $x $y]
}

# Check pin edges by port name
if { $level == "fiord_subnet" } {
  set rules {
    {scan_* test_mode} {north east} any
    {dn_* up_* link_* step_* clk rst_n} {south west} south_west
  }
} else {
  set rules {
    {scan_* test_mode} {north east south west} any
    {in_* out_* step_strobe clk rst_n} {west} any
    {apb_* pclk presetn} {north} any
  }
}
set misplaced {}
set unplaced {}
set counted 0
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  if { [llength [$port getBPins]] == 0 || [[lindex [$port getBPins] 0] getPlacementStatus] == "NONE" } {
    lappend unplaced $name
    continue
  }
  lassign [port_edge $port] edge x y
  foreach {patterns edges region} $rules {
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    incr counted
    set inside [expr { $edge in $edges }]
    if { $region == "south_west" } {
      set inside [expr { $inside && ($x - [$die xMin]) <= [$die dx] / 2 && ($y - [$die yMin]) <= [$die dy] / 2 }]
    }
    if { !$inside } {
      lappend misplaced "$name ($edge)"
    }
    break
  }
}
verdict "pins placed" [expr { [llength $unplaced] == 0 }] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict "pin edges" [expr { $counted > 0 && [llength $misplaced] == 0 }] \
  "$counted ports judged, [llength $misplaced] on a wrong edge [lrange $misplaced 0 4]"

# Check that each macro's pin edge faces the core centre
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] in {POWER GROUND} || [$pin getNet] == "NULL" } {
      continue
    }
    set box [$pin getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr pins
  }
  set box [$inst getBBox]
  set inst_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set inst_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set pin_distance [expr { hypot($sum_x / $pins - $centre_x, $sum_y / $pins - $centre_y) }]
  set body_distance [expr { hypot($inst_x - $centre_x, $inst_y - $centre_y) }]
  verdict "macro [$inst getName]" [expr { $pin_distance < $body_distance }] \
    "[$inst getOrient], pins [um $pin_distance] um and body [um $body_distance] um from the core centre"
}

# Check the channels between neighbouring partitions
if { $level == "fiord_slv" } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fiord_subnet" } {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  set widths {}
  set wide {}
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a a
      lassign $second name_b b
      if { $name_a >= $name_b } {
        continue
      }
      # neighbours side by side share a span of y, stacked ones a span of x
      set gap_x [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
      set gap_y [expr { max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
      set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
      set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
      set gap ""
      if { $overlap_y > 0 && $gap_x >= 0 } {
        set gap $gap_x
      } elseif { $overlap_x > 0 && $gap_y >= 0 } {
        set gap $gap_y
      }
      if { $gap eq "" || $gap > 60 * $dbu } {
        continue
      }
      lappend widths [um $gap]
      if { $gap > round([dict get $target channel] * $dbu) } {
        lappend wide "$name_a/$name_b [um $gap]"
      }
    }
  }
  verdict "channels" [expr { [llength $widths] > 0 && [llength $wide] == 0 }] \
    "[llength $widths] channels between partitions, widest [expr { [llength $widths] ? [tcl::mathfunc::max {*}$widths] : "none" }] um,\
 limit [dict get $target channel] um [lrange $wide 0 3]"
}

# Check the keep-out: blocked for placement, for routing up to M7, and empty
set keep_out [dict get $target keep_out]
if { [llength $keep_out] == 4 } {
  lassign $keep_out x0 y0 x1 y1
  set x0 [expr { [$die xMin] + round($x0 * $dbu) }]
  set y0 [expr { [$die yMin] + round($y0 * $dbu) }]
  set x1 [expr { [$die xMin] + round($x1 * $dbu) }]
  set y1 [expr { [$die yMin] + round($y1 * $dbu) }]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 } {
      set placement_blocked 1
    }
  }
  verdict "keep-out placement" $placement_blocked "placement blockage over the 40 x 40 um corner"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 } {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if { $name ni $blocked_layers } {
      lappend open_layers $name
    }
  }
  verdict "keep-out routing" [expr { [llength $open_layers] == 0 }] "layers not blocked: $open_layers"
  set intruders 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr intruders
    }
  }
  verdict "keep-out cells" [expr { $intruders == 0 }] "$intruders placed instances inside"
}

# Check supply wires against the layer targets
set tech [[ord::get_db] getTech]
set supply_limit [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set signal_limit [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set high_supply {}
set high_signal {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if { [$shape isVia] } {
        continue
      }
      if { [$layer getRoutingLevel] > $supply_limit } {
        lappend high_supply "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr { [$port getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit }]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $limit } {
        lappend high_signal "[$port getName] [$layer getName]"
      }
    }
  }
}
verdict "supply layers" [expr { [llength $high_supply] == 0 }] \
  "supply wires up to [dict get $target supply_layer], [llength [lsort -unique $high_supply]] above"
verdict "signal pin layers" [expr { [llength $high_signal] == 0 }] \
  "pins up to [dict get $target signal_layer], [llength [lsort -unique $high_signal]] above"

# Trace the scan chains from scan_in[c] through SI pins to scan_out[c], through buffers
proc next_links { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "OUTPUT" } {
        lappend found [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$pin getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> index] } {
        lappend found [list block $inst $index]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        foreach name {CLK A} {
          if { [[$pin getInst] findITerm $name] != "NULL" } {
            set next [[$pin getInst] findITerm $name]
            break
          }
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Keep synchronizer stages off the chains
set scan_flops 0
set scan_synchronizers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { [string match */u_sync/* [$inst getName]] } {
      lappend scan_synchronizers [$inst getName]
    }
  }
}
verdict "scan synchronizers" [expr { [llength $scan_synchronizers] == 0 }] \
  "[llength $scan_synchronizers] synchronizer stages are scan flops [lrange $scan_synchronizers 0 3]"

set chains 0
set through_blocks 0
set mixed {}
set crossing {}
set on_chains 0
set longest 0
set chain_faults {}
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  set port [$block findBTerm "scan_in\[$chains\]"]
  set net [$port getNet]
  set length 0
  set partitions 0
  set clocks {}
  set end ""
  while { $net != "NULL" } {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set blocks [lsearch -all -inline -index 0 $links block]
    set ports [lsearch -all -inline -index 0 $links port]
    if { [llength $flops] + [llength $blocks] > 1 } {
      set end "forks into [expr { [llength $flops] + [llength $blocks] }] scan inputs"
      break
    } elseif { [llength $flops] == 1 } {
      incr length
      set flop [lindex $flops 0 1]
      set clock [clock_root [$flop findITerm CLK]]
      if { $clock ni $clocks } {
        lappend clocks $clock
      }
      set net [[$flop findITerm QN] getNet]
    } elseif { [llength $blocks] == 1 } {
      # a partition's chain, judged at its own level, continues at the same scan_out index
      lassign [lindex $blocks 0] kind inst index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      incr partitions
    } else {
      set end [expr { [llength $ports] ? [lindex $ports 0 1] : "nothing" }]
      break
    }
    if { $length > $scan_flops } {
      set end "a loop"
      break
    }
  }
  if { $end != "scan_out\[$chains\]" } {
    lappend chain_faults "chain $chains ends at $end"
  }
  if { [llength $clocks] > 1 } {
    lappend mixed "chain $chains on $clocks"
  }
  if { $partitions > 1 || ($partitions == 1 && $length > 0) } {
    lappend crossing "chain $chains: $length top flops and $partitions partitions"
  }
  if { $partitions > 0 } {
    incr through_blocks
  }
  set longest [expr { max($longest, $length) }]
  incr on_chains $length
  incr chains
}
verdict "scan chains stitched" [expr { $chains > 0 && [llength $chain_faults] == 0 }] \
  "$chains chains, $through_blocks of them through partitions [lrange $chain_faults 0 3]"
verdict "scan clock domains" [expr { [llength $mixed] == 0 }] \
  "[llength $mixed] chains mix clocks [lrange $mixed 0 3]"
verdict "scan partition boundaries" [expr { [llength $crossing] == 0 }] \
  "[llength $crossing] chains cross a partition boundary [lrange $crossing 0 3]"
verdict "scan chain length" [expr { $on_chains > 0 && $longest <= [dict get $target chain_length] }] \
  "longest $longest flops, limit [dict get $target chain_length]"
verdict "scan coverage" [expr { $on_chains == $scan_flops }] \
  "$on_chains of $scan_flops scan flops on chains of this level"

puts "check_floorplan: $failures failed"
exit [expr { $failures > 0 }]
