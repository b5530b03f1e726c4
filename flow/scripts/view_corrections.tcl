# Corrections to a timing view that write_timing_model has just written, in the same session
#
# write_timing_model (OpenSTA) writes every arc and constraint without the SDC's derates, at the
# clock port's ideal slew, and gives each output's clock-to-output arc from its latest path. The top
# reads the view with its own derates on delay arcs but none on constraints, and flat timing reads
# the partition's cells derated, behind the slew that the top's tree delivers. So the view as written
# is kind to hold on both sides of the boundary: on T31's views, flat timing found a scan input's hold
# requirement at the fast corner about 24 ps over the view's constraint, and one output's earliest
# arrival at the slow corner 31.7 ps under the top's reading of its arc.
#
# Each value is mended by the difference that this session measures, port by port and transition by
# transition, between the conditions that the view was written under (no derate, ideal clock slew)
# and those that it must stand for:
#   - hold constraints: the SDC's derates, with the clock port at the slew budget (the late capture
#     clock that hold sees arrives later behind a slower edge);
#   - setup constraints: the SDC's derates, with the clock port at ideal slew (the early capture clock);
#   - clock-to-output arcs: the earliest path instead of the latest, without derate (the top derates
#     the arc itself). Hold through the outputs is then read as flat timing reads it, and setup
#     through them reads up to that difference kind; the figure is printed, and flat timing checks
#     those paths.
# The tables keep their load indices; each is shifted so that its value at the arc load (below,
# linear between the two nearest indices) is the arrival measured there. The arc load is set on the
# outputs before the session's first timing update (fiord_view_load), since OpenSTA kept an
# output's earlier arrival when its load was lowered after one.

# Output load at which the arcs are measured, in fF (the functional constraints' own load)
set fiord_view_arc_load 10.0

proc fiord_view_load {} {
  set_load $::fiord_view_arc_load [all_outputs]
}

# A table's value at load, linear between the two nearest indices (or the first or last two)
proc fiord_table_at { index values load } {
  set n [llength $index]
  if { $n < 2 || $n != [llength $values] } {
    error "view corrections: a table with [llength $index] indices and [llength $values] values"
  }
  set i 1
  while { $i < $n - 1 && [lindex $index $i] < $load } {
    incr i
  }
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

# Clock slew budget at a block's clock pins, in ps, by corner: the most that the top's tree
# may deliver there (T31 delivered at most 50 ps at slow and 26 ps at fast)
array set fiord_view_clock_slew {slow 60 typical 50 fast 40}

# {port {rise value fall value}} of a port property for every port in ports
proc fiord_port_values { ports kind } {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set value [get_property $port ${kind}_$rf]
      if { ![string is double -strict $value] || abs($value) > 1e6 } {
        error "view corrections: $name has no $kind $rf ($value)"
      }
      dict set found $name $rf $value
    }
  }
  return $found
}

# {port {rise arrival fall arrival}} of the worst min or max data arrival at each output port
proc fiord_output_arrivals { ports side } {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -path_delay $side -${rf}_to $port -group_path_count 1]
      if { [llength $ends] != 1 } {
        error "view corrections: no $side path to a $rf at $name"
      }
      dict set found $name $rf [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
  }
  return $found
}

proc fiord_correct_view { lib_file corner } {
  set slew [set ::fiord_view_clock_slew($corner)]
  # The plan's clock ports (the partition has clk; the top adds pclk)
  set clock_port [get_ports -quiet {clk pclk}]
  if { [llength $clock_port] == 0 } {
    error "view corrections: no clock port"
  }

  # Read the written view: the ports that it constrains, the outputs that it times, each
  # constraint's value and each clock-to-output table's value at the arc load
  set file [open $lib_file]
  set text [read $file]
  close $file
  set written {}
  set loads {}
  set related {}
  set pin ""
  set type ""
  set table ""
  set clock_pin ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing\(\) \{} $line] } {
      set type ""
      set clock_pin ""
    } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> clock_pin] } {
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
      if { $type in {hold_rising setup_rising} } {
        if { ![dict exists $related $pin] || $clock_pin ni [dict get $related $pin] } {
          dict lappend related $pin $clock_pin
        }
      }
    } elseif { [regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table] } {
    } elseif { $type in {hold_rising setup_rising} && [regexp {^\s*values\("([^"]*)"\)} $line -> values] } {
      dict set written $pin $type $table [string trim $values]
    } elseif { $type eq "rising_edge" && $table in {cell_rise cell_fall} } {
      if { [regexp {^\s*index_1\("([^"]*)"\)} $line -> index] } {
        dict set loads $pin $table [lmap value [split $index ","] { string trim $value }]
      } elseif { [regexp {^\s*values\("([^"]*)"\)} $line -> values] } {
        if { ![dict exists $loads $pin $table] } {
          error "view corrections: $pin's $table has values before its index"
        }
        dict set written $pin $type $table [fiord_table_at [dict get $loads $pin $table] \
          [lmap value [split $values ","] { string trim $value }] $::fiord_view_arc_load]
      }
    }
  }
  set constrained {}
  set timed {}
  # A pin constrained against several clocks (the top's rst_n, on clk and pclk) has one group a
  # clock, which a port's slack cannot tell apart: it is left as written, and named
  set several {}
  dict for {pin clocks} $related {
    if { [llength $clocks] > 1 } {
      lappend several $pin
      dict unset written $pin hold_rising
      dict unset written $pin setup_rising
    }
  }
  if { [llength $several] > 0 } {
    puts "views: note: [llength $several] inputs constrained against several clocks left as written: [join $several {, }]"
  }
  dict for {pin types} $written {
    if { [dict exists $types hold_rising] } {
      foreach key {{hold_rising rise_constraint} {hold_rising fall_constraint} {setup_rising rise_constraint} {setup_rising fall_constraint}} {
        if { ![dict exists $types {*}$key] } {
          error "view corrections: $pin has a hold constraint but no [join $key { }]"
        }
      }
      lappend constrained $pin
    }
    if { [dict exists $types rising_edge] } {
      foreach table {cell_rise cell_fall} {
        if { ![dict exists $types rising_edge $table] || ![dict exists $loads $pin $table] } {
          error "view corrections: $pin's clock-to-output arc has no $table table"
        }
      }
      lappend timed $pin
    }
  }
  if { [llength $constrained] == 0 || [llength $timed] == 0 } {
    error "view corrections: $lib_file has [llength $constrained] constrained inputs and [llength $timed] timed outputs"
  }
  set inputs [get_ports $constrained]
  set outputs [get_ports $timed]

  # The inputs' delays count from the clock's edge at the port, as the view's constraints do: the
  # constraints' own delays count from a register's clock pin, whose arrival moves with the derates
  # and the clock slew, which would be counted into the differences
  foreach pin $constrained {
    set clock [get_clocks -quiet [dict get $related $pin]]
    if { [llength $clock] != 1 } {
      error "view corrections: $pin is constrained against [dict get $related $pin], which is no clock of this session"
    }
    set_input_delay 0 -clock $clock [get_ports $pin]
  }

  # As the view stands for them: derated, the clock port at its budget for hold and ideal for setup
  set_input_transition -max $slew $clock_port
  set_input_transition -min 0 $clock_port
  set hold_derated [fiord_port_values $inputs slack_min]
  set setup_derated [fiord_port_values $inputs slack_max]

  # As write_timing_model writes constraints: no derate, ideal clock slew
  set_input_transition 0 $clock_port
  unset_timing_derate
  set hold_plain [fiord_port_values $inputs slack_min]
  set setup_plain [fiord_port_values $inputs slack_max]
  set early_plain [fiord_output_arrivals $outputs min]

  # A constraint as written is the non-derated one up to a constant of its check and clock (the
  # clock's period and uncertainty), which must be the same at every port on that clock, or the
  # view was not written as understood
  set add {}
  set worst {hold 0 setup 0 arc 0}
  foreach type {hold_rising setup_rising} check {hold setup} {
    set constants {}
    foreach pin $constrained {
      set clock [dict get $related $pin]
      foreach rf {rise fall} {
        set plain [dict get [set ${check}_plain] $pin $rf]
        set derated [dict get [set ${check}_derated] $pin $rf]
        dict lappend constants $clock [list [expr { [dict get $written $pin $type ${rf}_constraint] + $plain }] "$pin $rf"]
        set offset [expr { $plain - $derated }]
        dict set add $pin $type ${rf}_constraint $offset
        dict set worst $check [expr { max([dict get $worst $check], $offset) }]
      }
    }
    dict for {clock listed} $constants {
      set listed [lsort -real -index 0 $listed]
      set low [lindex $listed 0 0]
      set high [lindex $listed end 0]
      if { $high - $low > 0.5 } {
        puts "view corrections: $check constants on $clock, lowest [lrange $listed 0 4], highest [lrange $listed end-4 end]"
        error [format "view corrections: the written %s constraints on %s differ from the session's non-derated slack by %.2f to %.2f ps" \
                 $check $clock $low $high]
      }
    }
  }
  # An arc is set to the earliest non-derated arrival at its load; the top derates it
  foreach pin $timed {
    foreach rf {rise fall} {
      set offset [expr { [dict get $early_plain $pin $rf] - [dict get $written $pin rising_edge cell_$rf] }]
      dict set add $pin rising_edge cell_$rf $offset
      dict set worst arc [expr { min([dict get $worst arc], $offset) }]
    }
  }

  # Rewrite the view, counting what is mended
  set lines {}
  set pin ""
  set type ""
  set table ""
  set mended 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table] } {
    } elseif { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]
               && [dict exists $add $pin $type $table] } {
      set offset [dict get $add $pin $type $table]
      set numbers [lmap value [split $values ","] { format %.5f [expr { [string trim $value] + $offset }] }]
      set line "$head[join $numbers ,]$tail"
      incr mended
    }
    lappend lines $line
  }
  set expected [expr { 4 * [llength $constrained] + 2 * [llength $timed] }]
  if { $mended != $expected } {
    error "view corrections: mended $mended tables of $lib_file, expected $expected"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts [format "views: corrected %d tables at %s (clock slew budget %d ps): hold constraints up to +%.2f ps, setup constraints up to +%.2f ps, clock-to-output arcs by down to %.2f ps" \
          $mended $corner $slew [dict get $worst hold] [dict get $worst setup] [dict get $worst arc]]
}
