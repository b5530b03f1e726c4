# Partition clock pins on the built tree

# Each partition's first flops are clocked at its clock pin's arrival plus the latency inside it,
# which its timing view gives as clock tree path arcs. Hang each partition's clock pin on the tree
# net whose driver's arrival best matches the top registers' mean less that latency, at the slow and
# the fast corner together, so that the partitions and the top's registers are clocked together.
set block [ord::get_db_block]
set corners {slow fast}
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a view's internal latency, the mean of its clock tree path arcs, in seconds
proc fiord_view_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
        $text -> value] } {
      utl::error FLW 970 "partition clock: no $kind arc in $lib_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12 }]
}

# Find a pin's rising arrival on clk at each corner, midway between early and late
proc fiord_arrival { pin_name } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found clk] } {
    return {}
  }
  return [dict get $found clk]
}

# Find the latency inside a partition at each corner
set internal {}
foreach corner $corners {
  set libs $::env([string toupper $corner]_LIB_FILES)
  set view [lsearch -inline -glob $libs *fiord_subnet_*.lib]
  if { $view == "" } {
    utl::error FLW 971 "partition clock: no fiord_subnet view among the $corner Liberty files"
  }
  dict set internal $corner [fiord_view_latency $view]
}

# Take the top registers' mean arrival at each corner
set sums {}
set count 0
set macros [::clock_arrival::macros]
dict for {pin times} [dict get [::clock_arrival::latencies $macros] clk] {
  incr count
  dict for {corner time} $times {
    if { [dict exists $sums $corner] } {
      set time [expr { [dict get $sums $corner] + $time }]
    }
    dict set sums $corner $time
  }
}
set mean [dict map {corner sum} $sums { expr { $sum / $count } }]

# Collect the free-running tree's nets, below the clock port through buffers and inverters only, with
# their drivers' arrivals; nets behind a clock gate stop when the gate does
set candidates {}
set todo [list [[$block findBTerm clk] getNet]]
set seen {}
while { [llength $todo] > 0 } {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set times [fiord_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      if { [dict size $times] == [llength $corners] } {
        lassign [$iterm getAvgXY] ok x y
        lappend candidates [list $net $x $y $times]
      }
      continue
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend todo [$out getNet]
      }
    }
  }
}
if { [llength $candidates] == 0 } {
  utl::error FLW 972 "partition clock: no free-running clock tree nets found"
}

# Find how far a partition's first flops are from the mean, worst of both corners
proc fiord_partition_error { inst internal mean corners } {
  set times [fiord_arrival [$inst getName]/clk]
  set error 0
  set offsets {}
  foreach corner $corners {
    set offset [expr { [dict get $times $corner] + [dict get $internal $corner] - [dict get $mean $corner] }]
    dict set offsets $corner $offset
    set error [expr { max($error, abs($offset)) }]
  }
  return [list $error $offsets]
}

# Give each partition a clock buffer beside its pin, so that its branch ends like the registers'
# leaves, in a cell and not in a long wire whose delay does not scale with the corner. Feed the
# buffer from the tree net whose driver's arrival, plus the buffer's delay, the wire to it and the
# partition's latency, comes nearest the registers' mean at the slow and the fast corner alike. Hold
# is checked at both: with the slow corner counted a tenth (up to T28), u_subnet_3's first flops stood
# 49 ps before the mean at slow, and in flat timing one of its outputs missed hold at slow by 2.9 ps
# into a port register 44 ps after the mean (its view's one clock-to-output arc is about 30 ps
# slower than that flop's early path, so sign-off by the views passed it).
set dbu [[ord::get_db] getDbuPerMicron]
set reach [expr { round($::env(FIORD_PARTITION_CLOCK_REACH) * $dbu) }]
# Count a candidate's wire by its length squared, 20 ps at 100 um, about an unbuffered M5 clock wire
set wire_cost 2.0e-15
set master [[ord::get_db] findMaster $::env(FIORD_PARTITION_CLOCK_BUFFER)]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fiord_subnet" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# Measure where each partition stands now
set before {}
foreach inst $partitions {
  dict set before [$inst getName] [lindex [fiord_partition_error $inst $internal $mean $corners] 1]
}

# Insert the buffers on the partitions' present nets
set number 0
set buffers {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  set original [$iterm getNet]
  lassign [$iterm getAvgXY] ok px py
  set box [$inst getBBox]
  set gap [expr { round(1.0 * $dbu) }]
  set bx $px
  set by $py
  if { $px <= [$box xMin] } { set bx [expr { $px - $gap - [$master getWidth] }] }
  if { $px >= [$box xMax] } { set bx [expr { $px + $gap }] }
  if { $py <= [$box yMin] } { set by [expr { $py - $gap - [$master getHeight] }] }
  if { $py >= [$box yMax] } { set by [expr { $py + $gap }] }
  set buffer [odb::dbInst_create $block $master clkbuf_partition_$number]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_partition_$number]
  $net setSigType CLOCK
  incr number
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $original
  lappend buffers [list $inst $buffer $bx $by]
}
estimate_parasitics -placement

# Take the buffer's delay to the pin from the first partition; every buffer drives the same pin
lassign [lindex $buffers 0] inst buffer
set at_input [fiord_arrival [$buffer getName]/A]
set at_pin [fiord_arrival [$inst getName]/clk]
set delay [dict map {corner time} $at_pin { expr { $time - [dict get $at_input $corner] } }]

# Feed each buffer from the best net within reach
foreach entry $buffers {
  lassign $entry inst buffer bx by
  set best ""
  set best_score 0
  foreach candidate $candidates {
    lassign $candidate candidate_net x y times
    set distance [expr { abs($x - $bx) + abs($y - $by) }]
    if { $distance > $reach } {
      continue
    }
    set offsets {}
    foreach corner $corners {
      lappend offsets [expr { abs([dict get $times $corner] + [dict get $delay $corner] \
        + [dict get $internal $corner] - [dict get $mean $corner]) }]
    }
    lassign $offsets slow fast
    set score [expr { $fast + $slow + $wire_cost * pow(double($distance) / $dbu, 2) }]
    if { $best == "" || $score < $best_score } {
      set best $candidate_net
      set best_score $score
    }
  }
  # Keep the buffer even where the partition's present net scores better. Without it, the top's wire
  # to the pin and the wire inside the partition to its first buffers are one net, which the clock
  # reconvergence credit does not reach: in T27 the two partitions left on their nets (100 ps of wire
  # at the fast corner) missed hold by up to 2.3 ps inside them in flat timing, against +7.2 ps alone.
  set was [dict get $before [$inst getName]]
  set was_score [expr { abs([dict get $was fast]) + abs([dict get $was slow]) }]
  set input [$buffer findITerm A]
  if { $best == "" } {
    puts "partition clock: [$inst getName]/clk by [$buffer getName] from [[$input getNet] getName], no tree net within reach"
    continue
  }
  $input disconnect
  $input connect $best
  puts [format "partition clock: %s/clk by %s from %s (score %.1f ps, %.1f ps unbuffered)" [$inst getName] \
    [$buffer getName] [$best getName] [expr { $best_score * 1e12 }] [expr { $was_score * 1e12 }]]
}

# Remove the tree's buffers that drive nothing now, branch by branch
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set output "NULL"
    foreach it [$inst getITerms] {
      if { [$it isOutputSignal] } {
        set output $it
      }
    }
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { [$net getSigType] != "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
estimate_parasitics -placement
puts "partition clock: removed $removed clock buffers left without loads"

# Where a partition's first flops still stand before the mean at both corners, no tree net within
# reach is late enough: add buffers in series ahead of its clock buffer, one at a time, measured after
# each, while the worse corner's distance from the mean shrinks (at most three). T28 and T29 left
# u_subnet_3 49 ps early at slow and 7 ps early at fast, and one of its outputs missed hold in flat
# timing by 2.9 ps into a port register.
set added 0
foreach entry $buffers {
  lassign $entry inst buffer bx by
  for { set stage 0 } { $stage < 3 } { incr stage } {
    lassign [fiord_partition_error $inst $internal $mean $corners] error offsets
    if { [dict get $offsets slow] >= 0 || [dict get $offsets fast] >= 0 } {
      break
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay_buffer [odb::dbInst_create $block $master [$buffer getName]_delay$stage]
    $delay_buffer setLocation $bx $by
    $delay_buffer setPlacementStatus PLACED
    # Name the net apart from its buffer: with the two alike (T30), OpenSTA found no pin of the net
    # in the extraction (STA-1652), so the net lost its parasitics
    set delay_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} [$buffer getName]]_delay$stage]
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay_buffer findITerm Y] connect $delay_net
    [$delay_buffer findITerm A] connect $feed
    estimate_parasitics -placement
    lassign [fiord_partition_error $inst $internal $mean $corners] new_error new_offsets
    if { $new_error >= $error } {
      # Take the stage out again
      [$delay_buffer findITerm A] disconnect
      [$delay_buffer findITerm Y] disconnect
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    incr added
    puts [format "partition clock: %s/clk one buffer later, %+.1f ps at slow and %+.1f ps at fast (were %+.1f and %+.1f)" \
      [$inst getName] [expr { [dict get $new_offsets slow] * 1e12 }] [expr { [dict get $new_offsets fast] * 1e12 }] \
      [expr { [dict get $offsets slow] * 1e12 }] [expr { [dict get $offsets fast] * 1e12 }]]
  }
}
puts "partition clock: $added buffers added in series for partitions early at both corners"

# Report where the partitions' first flops now stand
foreach inst $partitions {
  lassign [fiord_partition_error $inst $internal $mean $corners] error after
  set was [dict get $before [$inst getName]]
  puts [format "partition clock: %s first flops %+.1f ps at slow and %+.1f ps at fast from the mean (were %+.1f and %+.1f)" \
    [$inst getName] [expr { [dict get $after slow] * 1e12 }] [expr { [dict get $after fast] * 1e12 }] \
    [expr { [dict get $was slow] * 1e12 }] [expr { [dict get $was fast] * 1e12 }]]
}
