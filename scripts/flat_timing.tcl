# Flat timing across the hierarchy

# Read the run's settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_PARTITION_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set copies [expr {[info exists ::env(FLAT_COPIES)] ? $::env(FLAT_COPIES) : 8}]
set worst_count 10
file mkdir $out

# Log each phase's time
set run_start [clock milliseconds]
set phase_start $run_start
proc phase_done {what} {
    set now [clock milliseconds]
    puts [format "flat: %s in %.1f s" $what [expr {($now - $::phase_start) / 1000.0}]]
    set ::phase_start $now
}

if {[catch {

# Keep OpenSTA on one thread, because version 3.1 crashed in a filtered hold search on two
sta::set_thread_count 1

# Read the cells and the SRAM
suppress_msg 1212 1140
foreach lib $::env(FLAT_LIBERTY) {
    puts "flat: reading $lib"
    read_liberty $lib
}
phase_done "Liberty read"

# Link both levels flat, so the partition is its netlist and not its Liberty
puts "flat: reading $::env(FLAT_PARTITION_NETLIST)"
read_verilog $::env(FLAT_PARTITION_NETLIST)
puts "flat: reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fiord_slv
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fiord_subnet" *] { get_full_name $cell }]]
if {[llength $partitions] != $copies} {
    error "the top holds [llength $partitions] partition instances, not $copies"
}
foreach instance $partitions {
    set partition_names($instance) 1
    set children [[sta::find_instance $instance] child_iterator]
    set empty [expr {![$children has_next]}]
    $children finish
    if {$empty} {
        error "$instance holds no cells, so the partition netlist did not link in"
    }
}
puts "flat: linked fiord_slv with [sta::network_leaf_instance_count] cells, partitions [join $partitions {, }]"
phase_done "netlists read and linked"

# Read the top's parasitics, then each partition instance's
set spef_read {}
foreach {name path} [list FLAT_TOP_SPEF {} FLAT_PARTITION_SPEF $partitions] {
    set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {![file readable $file]} {
        if {!$development} {
            error "$name ($file) is missing or unreadable, and a run without parasitics is no sign-off"
        }
        puts "flat: no $name, so this run is for development only"
        continue
    }
    if {![llength $path]} {
        puts "flat: reading $file"
        read_spef $file
    }
    foreach instance $path {
        puts "flat: reading $file into $instance"
        read_spef -path $instance $file
    }
    lappend spef_read $name
}
phase_done "parasitics read"

# Keep clock ports without a driving cell in a development run. In a netlist without a clock tree the cell
# drives tens of thousands of sinks, and OpenSTA did not finish that delay calculation in five minutes.
if {$development} {
    rename set_driving_cell flat_set_driving_cell
    proc set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] {
                lappend sources [get_full_name $pin]
            }
        }
        set kept {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $sources} {
                lappend kept $port
            }
        }
        flat_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}

# Read the mode's constraints with the tree marked as built. The top's port budgets count from the
# mean clock arrival at the top's registers, as sign-off of the top reads them (each partition there is
# its timing view, with no registers of its own), so the partitions' registers are left out of that
# mean here: while the constraints are read, all_registers gives only the top's own registers.
set ::clock_tree_built 1
rename sta::all_registers sta::flat_all_registers
proc sta::all_registers {args} {
    set kept {}
    foreach object [sta::flat_all_registers {*}$args] {
        set name [get_full_name $object]
        if {[lindex [split $name /] 0] ni $::partitions} {
            lappend kept $object
        }
    }
    if {![llength $kept]} {
        error "all_registers found no register outside the partitions"
    }
    return $kept
}
foreach sdc $::env(FLAT_SDC) {
    puts "flat: reading $sdc"
    source $sdc
}
rename sta::all_registers {}
rename sta::flat_all_registers sta::all_registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    if {[lindex [split $pin /] 0] in $partitions} {
        error "the port budgets of $clock count from $pin, a register inside a partition"
    }
    puts "flat: port budgets of $clock count from $pin"
}

# Propagate only the clocks still ideal. The port budgets' clock measure has propagated the others,
# and setting one again makes OpenSTA time the whole design anew.
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
phase_done "constraints read"

# Check that every loaded net has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set annotation [join [regexp -all -inline -line {^Found .*$} $listing] "\n"]
if {![string match "*unannotated drivers*" $annotation]} {
    error "report_parasitic_annotation gave no count:\n$listing"
}
set unannotated 0
foreach {line count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
}
# Drivers without parasitics: tie cells' outputs, and cell outputs (the tree's dummy loads) and input
# ports that drive nothing, carry no timing,
# and are counted apart; any other driver fails the check
set constant 0
if {$unannotated} {
    set groups [dict create]
    set examples {}
    foreach line [split $listing "\n"] {
        set name [lindex [split [string trim $line]] 0]
        if {$name eq "" || $name eq "Found"} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
            set kind [lindex [split $cell /] end]
            # Take NULL as no net, because get_nets -of_objects gives it for an unconnected pin
            set net [get_nets -quiet -of_objects $pin]
            if {[string match TIE* $kind] || $net in {"" NULL}
                || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
                incr constant
                continue
            }
        } else {
            set kind port
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                set kind unknown
            } else {
                set net [get_nets -quiet [get_full_name $port]]
                if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
                    incr constant
                    continue
                }
            }
        }
        dict incr groups $kind
        if {[llength $examples] < 20} {
            lappend examples $name
        }
    }
    puts "flat: $constant unannotated drivers are tie cells, or drive nothing"
    if {[dict size $groups]} {
        puts "flat: other unannotated drivers by cell: $groups; first: [join $examples {, }]"
    }
    set unannotated [expr {$unannotated - $constant}]
}
if {!$development && $unannotated} {
    error "$unannotated drivers lack parasitics:\n$annotation"
}
phase_done "annotation checked"

# Format a slack in ps
proc ps {seconds} {
    if {$seconds eq "none"} {
        return none
    }
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Time the whole design
puts "flat: timing the whole design"
set figures {}
foreach {check side} {setup max hold min} {
    dict set figures $check all [list [sta::worst_slack_cmd $side] [sta::total_negative_slack_cmd $side] \
        [sta::endpoint_violation_count $side]]
}
phase_done "whole design timed"

# Name the level that owns a pin
proc owner {name} {
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [info exists ::partition_names($first)]} {
        return $first
    }
    return top
}

# Class each endpoint by the worst path that reaches it: partition when that path starts and ends in one
# partition instance, top when both its ends are the top's cells or ports, crossing otherwise. This takes
# one unfiltered search per check, where a search filtered by class timed the whole design again; a path
# of another class behind the endpoint's worst one is not counted.
proc class_figures {side} {
    global worst_count
    set figures {}
    set listings {}
    foreach class {partition crossing top} {
        dict set figures $class [list none 0.0 0]
        dict set listings $class {}
    }
    set seen {}
    set full 0
    set path_ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path_end $path_ends {
        set slack [$path_end slack]
        if {$slack >= 0 && $full == 3} {
            break
        }

        # Take each endpoint once, at its worst path
        set end [get_full_name [$path_end pin]]
        if {[dict exists $seen $end]} {
            continue
        }
        dict set seen $end 1
        set start [get_full_name [[[$path_end path] start_path] pin]]
        set from [owner $start]
        set to [owner $end]
        if {$from eq "top" && $to eq "top"} {
            set class top
        } elseif {$from eq $to} {
            set class partition
        } else {
            set class crossing
        }

        # Add the endpoint to its class
        lassign [dict get $figures $class] wns tns count
        if {$wns eq "none"} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr count
        }
        dict set figures $class [list $wns $tns $count]
        if {[llength [dict get $listings $class]] < $worst_count} {
            dict lappend listings $class [list $slack $start $end]
            if {[llength [dict get $listings $class]] == $worst_count} {
                incr full
            }
        }
    }
    return [list $figures $listings [llength $path_ends]]
}

# Time each class of path, and check that the classes add up to the whole design
set listings {}
set notes {}
foreach {check side} {setup max hold min} {
    lassign [class_figures $side] found lines ends
    set count 0
    set tns 0.0
    foreach class {partition crossing top} {
        dict set figures $check $class [dict get $found $class]
        dict set listings $check $class [dict get $lines $class]
        incr count [lindex [dict get $found $class] 2]
        set tns [expr {$tns + [lindex [dict get $found $class] 1]}]
    }
    lassign [dict get $figures $check all] all_wns all_tns all_count
    if {$count != $all_count || [ps $tns] ne [ps $all_tns]} {
        lappend notes "the $check classes hold $count violating endpoints, [ps $tns] ps, and the whole design $all_count, [ps $all_tns] ps"
        puts "flat: [lindex $notes end]"
    }
    phase_done "$check paths of $ends endpoints classed"
}

# Write the worst hold path of each class in full, with the clock paths expanded, so that a miss can be
# traced to the clock arrival or the data path without another run
set paths [open $out/paths.txt w]
foreach class {partition crossing top} {
    set lines [dict get $listings hold $class]
    if {![llength $lines]} {
        continue
    }
    lassign [lindex $lines 0] slack from to
    set start [get_pins -quiet $from]
    if {$start eq ""} {
        set start [get_ports -quiet $from]
    }
    set end [get_pins -quiet $to]
    if {$end eq ""} {
        set end [get_ports -quiet $to]
    }
    if {$start eq "" || $end eq ""} {
        error "the worst hold path of class $class, $from to $to, names no pin or port"
    }
    puts $paths "Worst hold path, class $class"
    sta::redirect_string_begin
    report_checks -path_delay min -from $start -to $end -format full_clock_expanded -fields {slew cap} -digits 4
    set text [sta::redirect_string_end]
    if {![string match "*slack*" $text]} {
        error "report_checks gave no path from $from to $to"
    }
    puts $paths $text
}
close $paths
phase_done "worst hold paths written"

# Write the figures and the worst paths
set report [open $out/report.txt w]
puts $report "Flat timing of fiord_slv, mode $mode, corner $corner"
puts $report ""
puts $report "Partition netlist: $::env(FLAT_PARTITION_NETLIST)"
puts $report "Top netlist: $::env(FLAT_TOP_NETLIST)"
if {"FLAT_TOP_SPEF" in $spef_read} {
    puts $report "Top parasitics: $::env(FLAT_TOP_SPEF)"
} else {
    puts $report "Top parasitics: none"
}
if {"FLAT_PARTITION_SPEF" in $spef_read} {
    puts $report "Partition parasitics: $::env(FLAT_PARTITION_SPEF), read into [join $partitions {, }]"
} else {
    puts $report "Partition parasitics: none"
}
if {$development} {
    puts $report "This is a development run, with clock ports left undriven, and gives no sign-off figure."
}
puts $report "Constraints: $::env(FLAT_SDC)"
puts $report "Liberty: [llength $::env(FLAT_LIBERTY)] files"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $report "Port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
puts $report ""
puts $report "Each endpoint counts in the class of its worst path: partition when that path starts and ends in one"
puts $report "partition instance, top when it starts and ends in the top's own cells or ports, crossing otherwise."
puts $report ""
puts $report [format "%-6s %-10s %12s %14s %10s" check class "worst (ps)" "TNS (ps)" violating]
set summary [open $out/summary.tsv w]
foreach check {setup hold} {
    foreach class {all partition crossing top} {
        lassign [dict get $figures $check $class] wns tns count
        puts $report [format "%-6s %-10s %12s %14s %10d" $check $class [ps $wns] [ps $tns] $count]
        puts $summary [join [list $mode $corner $check $class [ps $wns] [ps $tns] $count] \t]
    }
}
close $summary
foreach check {setup hold} {
    foreach class {partition crossing top} {
        puts $report ""
        puts $report "Worst $check paths, class $class"
        foreach line [dict get $listings $check $class] {
            lassign $line slack start end
            puts $report [format "%10s  %s -> %s" [ps $slack] $start $end]
        }
    }
}
foreach line $notes {
    puts $report ""
    puts $report "Note: $line."
}
puts $report ""
puts $report [string trim $annotation]
close $report
puts "flat: wrote $out/report.txt"

} message]} {
    puts "flat: FAIL $message"
    exit 1
}
puts [format "flat: finished in %.1f s" [expr {([clock milliseconds] - $run_start) / 1000.0}]]
