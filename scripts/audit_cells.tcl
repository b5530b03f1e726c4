# Cell list audit of a netlist or database

package require fileutil

set root [file normalize [file join [file dirname [info script]] ..]]

# Read options
set kit $root/build/kit
set top ""
set slvt_limit 28.0
set design ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --kit { set kit [lindex $argv [incr i]] }
        --top { set top [lindex $argv [incr i]] }
        --slvt-max { set slvt_limit [lindex $argv [incr i]] }
        default {
            if {$design ne ""} { set design "" ; break }
            set design $word
        }
    }
}
if {$design eq ""} {
    puts stderr "usage: tclsh audit_cells.tcl \[--kit DIR\] \[--top MODULE\] \[--slvt-max PCT\] NETLIST.v|DESIGN.odb"
    exit 2
}

proc fail {message} {
    puts stderr "audit_cells: ERROR: $message"
    exit 2
}

# Load the view's lists
foreach name {banned.txt kept.txt} {
    if {![file readable $kit/$name]} { fail "$kit/$name is missing: build the view first (scripts/cell_list.tcl)" }
}
set banned {}
foreach line [split [fileutil::cat $kit/banned.txt] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] cell rules
    dict set banned $cell $rules
}
set kept {}
foreach line [split [fileutil::cat $kit/kept.txt] \n] {
    if {$line ne ""} { dict set kept [lindex [split $line \t] 0] 1 }
}
if {![dict size $banned] || ![dict size $kept]} { fail "$kit holds empty cell lists" }
if {![file readable $design]} { fail "cannot read $design" }

# Count leaf masters of a database through OpenROAD
proc odb_masters {path} {
    set script [fileutil::tempfile audit_cells_]
    fileutil::writeFile $script [string map [list @DB@ $path] {
        read_db {@DB@}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            puts "MASTER [$master getName] [$master isBlock]"
        }
    }]
    set status [catch {exec openroad -no_init -no_splash -threads 2 -exit $script 2>@1} output]
    file delete $script
    if {$status} { fail "openroad could not read $path:\n$output" }
    set counts {}
    set blocks {}
    foreach line [split $output \n] {
        if {[lindex $line 0] ne "MASTER"} continue
        dict incr counts [lindex $line 1]
        if {[lindex $line 2]} { dict set blocks [lindex $line 1] 1 }
    }
    if {![dict size $counts]} { fail "$path holds no instances" }
    return [list $counts $blocks]
}

# Skip a balanced group that starts at index start; returns the index after it
proc skip_group {text start} {
    set depth 0
    set length [string length $text]
    for {set i $start} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            ( { incr depth }
            ) { if {[incr depth -1] == 0} { return [expr {$i + 1}] } }
        }
    }
    return $length
}

# Instances of each module of a structural Verilog netlist: module -> {master count ...}
proc verilog_modules {path} {
    set text [fileutil::cat $path]
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {@\s*\(\s*\*\s*\)} $text {@(all)} text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all {\mendmodule\M} $text {; endmodule ;} text
    set identifier {(?:\\\S+|[A-Za-z_][\w$]*)}
    set keywords {input output inout wire reg logic tri supply0 supply1 assign parameter localparam defparam
        integer genvar always initial specify endspecify function endfunction task endtask generate endgenerate
        wand wor real time event}
    set modules {}
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp "^($identifier)" $statement -> first]} continue
        if {$first eq "module"} {
            if {![regexp "^module\\s+($identifier)" $statement -> module]} { fail "$path: unreadable module header" }
            # Match escaped module names as instances name their masters, without the backslash
            set module [string trimleft $module \\]
            dict set modules $module {}
            continue
        }
        if {$first eq "endmodule"} { set module ""; continue }
        if {$module eq "" || $first in $keywords} continue

        # Read an instance: master, optional parameters, name, optional range
        set rest [string trimleft [string range $statement [string length $first] end]]
        if {[string index $rest 0] eq "#"} {
            set open [string first ( $rest]
            set rest [string trimleft [string range $rest [skip_group $rest $open] end]]
        }
        if {![regexp "^($identifier)\\s*(?:\\\[\\s*(\\d+)\\s*:\\s*(\\d+)\\s*\\\])?\\s*\\(" $rest -> name msb lsb]} {
            fail "$path: cannot read the statement in module $module: [string range $statement 0 80]"
        }
        set copies [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
        set master [string trimleft $first \\]
        set instances [dict get $modules $module]
        dict incr instances $master $copies
        dict set modules $module $instances
    }
    if {$module ne ""} { fail "$path: module $module has no endmodule (truncated netlist)" }
    if {![dict size $modules]} { fail "$path holds no module" }
    return $modules
}

# Leaf masters below a module, with their counts
proc flatten {modules module memoVar} {
    upvar $memoVar memo
    if {[dict exists $memo $module]} { return [dict get $memo $module] }
    set leaves {}
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master] && [dict size [dict get $modules $master]]} {
            dict for {leaf number} [flatten $modules $master memo] { dict incr leaves $leaf [expr {$count * $number}] }
        } else {
            dict incr leaves $master $count
        }
    }
    dict set memo $module $leaves
    return $leaves
}

# Collect the leaf masters
if {[string match *.odb $design]} {
    puts "audit_cells: database $design"
    lassign [odb_masters $design] leaves blocks
} else {
    set modules [verilog_modules $design]
    if {$top eq ""} {
        set children {}
        dict for {module instances} $modules { dict for {master -} $instances { dict set children $master 1 } }
        set tops {}
        dict for {module instances} $modules {
            if {![dict exists $children $module] && [dict size $instances]} { lappend tops $module }
        }
        if {[llength $tops] != 1} { fail "$design: name the top with --top (candidates: [join $tops { }])" }
        set top [lindex $tops 0]
    }
    if {![dict exists $modules $top]} { fail "$design has no module $top" }
    puts "audit_cells: netlist $design, top $top ([dict size $modules] modules, flattened)"
    set memo {}
    set leaves [flatten $modules $top memo]
    set blocks {}
}

# Classify every leaf instance
# Macros and hardened blocks have no threshold flavour, so they are listed but left out of both counts.
set cells 0
set slvt 0
set physical 0
set banned_found {}
set outside {}
set macros {}
foreach master [lsort [dict keys $leaves]] {
    set count [dict get $leaves $master]
    if {[dict exists $blocks $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr macros $master $count
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr physical $count
        continue
    }
    incr cells $count
    if {$flavour eq "SL"} { incr slvt $count }
    if {[dict exists $banned $master]} {
        dict set banned_found $master $count
    } elseif {![dict exists $kept $master]} {
        dict set outside $master $count
    }
}

# Report
set macro_count 0
dict for {master count} $macros { incr macro_count $count }
puts "audit_cells: $cells standard-cell instances counted, $physical fill, tap and decap cells left out"
if {$macro_count} {
    puts "audit_cells: $macro_count macro or block instances left out of both counts:"
    dict for {master count} $macros { puts [format "    %-40s %6d" $master $count] }
}
set banned_instances 0
dict for {master count} $banned_found { incr banned_instances $count }
puts "audit_cells: banned masters: [dict size $banned_found] ($banned_instances instances)"
dict for {master count} $banned_found { puts [format "    %-40s %6d  %s" $master $count [dict get $banned $master]] }
if {[dict size $outside]} {
    puts "audit_cells: masters outside the kit: [dict size $outside]"
    dict for {master count} $outside { puts [format "    %-40s %6d" $master $count] }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "audit_cells: SLVT %d of %d instances (%.2f%%, limit %.0f%%)" $slvt $cells $share $slvt_limit]

set verdict PASS
if {$banned_instances || [dict size $outside]} { set verdict FAIL }
if {$share > $slvt_limit} { set verdict FAIL }
if {!$cells} {
    puts "audit_cells: no standard cells found"
    set verdict FAIL
}
puts "audit_cells: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
