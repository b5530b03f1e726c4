# Restricted ASAP7 cell view

package require fileutil

set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set platform $flow_home/platforms/asap7

# Read options
set out ""
set lib_dir $platform/lib/NLDM
set lef_files {}
set netlists {}
set jobs 1
set worker 0
set worker_files {}
foreach {option value} $argv {
    switch -- $option {
        --out { set out $value }
        --lib-dir { set lib_dir $value }
        --lef { lappend lef_files $value }
        --netlist { lappend netlists $value }
        --jobs { set jobs $value }
        --worker { set worker 1; set out $value }
        --file { lappend worker_files $value }
        default { puts stderr "cell_list: unknown option $option"; exit 2 }
    }
}
if {$out eq ""} {
    puts stderr "usage: tclsh cell_list.tcl --out DIR \[--lib-dir DIR\] \[--netlist FILE.cdl\]... \[--lef FILE.lef\]... \[--jobs N\]"
    exit 2
}

proc fail {message} {
    puts stderr "cell_list: ERROR: $message"
    if {[info exists ::partial]} { file delete -force $::partial }
    exit 1
}

# Name of a kit cell: base name and threshold flavour
proc split_name {cell} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $cell -> base flavour]} {
        fail "cell $cell does not follow the kit's naming (NAME_ASAP7_75t_R, _L or _SL)"
    }
    return [list $base $flavour]
}

# Drive strength from the name (x1, x1p5, xp33, x0p5); -1 if the name has none
proc drive_of {base} {
    if {![regexp {x(\d*)(?:p(\d+))?[A-Za-z]*$} $base -> whole fraction]} { return -1 }
    if {$whole eq "" && $fraction eq ""} { return -1 }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { set fraction 0 }
    return [expr {$whole + double("0.$fraction")}]
}

proc physical_only {base} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} $base]
}

# AOI, OAI, AO and OA cells, including the A2O1A1 and O2A1O1 compounds
proc stack_family {base} {
    return [regexp {^(A\d*O|O\d*A)} $base]
}

# Series transistors of one type from the supply to a stage output
proc longest_chain {edges from to nodes} {
    set best 0
    set stack [list [list $from 0 [list $from]]]
    while {[llength $stack]} {
        lassign [lindex $stack end] node length visited
        set stack [lrange $stack 0 end-1]
        if {$node eq $to} {
            if {$length > $best} { set best $length }
            continue
        }
        if {![dict exists $edges $node]} continue
        foreach next [dict get $edges $node] {
            if {$next in $visited} continue
            if {$next ne $to && $next ni $nodes} continue
            lappend stack [list $next [expr {$length + 1}] [concat $visited [list $next]]]
        }
    }
    return $best
}

proc root {parentVar net} {
    upvar $parentVar parent
    while {[dict get $parent $net] ne $net} { set net [dict get $parent $net] }
    return $net
}

# Stack height of the first stage of a cell: {pmos nmos}
proc first_stage_stack {cell subckt} {
    lassign $subckt pins devices
    set supplies {VDD VSS}

    # Group nets joined by channels into stages
    set parent {}
    foreach device $devices {
        lassign $device type drain gate source
        foreach net [list $drain $source] {
            if {$net ni $supplies && ![dict exists $parent $net]} { dict set parent $net $net }
        }
    }
    foreach device $devices {
        lassign $device type drain gate source
        if {$drain in $supplies || $source in $supplies} continue
        dict set parent [root parent $drain] [root parent $source]
    }
    set stages {}
    dict for {net -} $parent { dict lappend stages [root parent $net] $net }

    # Find the stages driven only by cell inputs
    set gates {}
    foreach device $devices { lappend gates [lindex $device 2] }
    set inputs {}
    foreach pin $pins {
        if {$pin ni $supplies && ![dict exists $parent $pin]} { lappend inputs $pin }
    }
    set result {0 0}
    set found 0
    dict for {key nets} $stages {
        set stage_gates {}
        foreach device $devices {
            lassign $device type drain gate source
            if {$drain in $nets || $source in $nets} { lappend stage_gates $gate }
        }
        set first 1
        foreach gate $stage_gates {
            if {$gate ni $inputs} { set first 0 }
        }
        if {!$first} continue
        set found 1

        # Take as outputs the nets that drive a gate or a pin
        set outputs {}
        foreach net $nets {
            if {$net in $gates || $net in $pins} { lappend outputs $net }
        }
        set heights {}
        foreach {type supply} {pmos VDD nmos VSS} {
            set edges {}
            foreach device $devices {
                lassign $device device_type drain gate source
                if {$device_type ne $type} continue
                dict lappend edges $drain $source
                dict lappend edges $source $drain
            }
            set height 0
            foreach output $outputs {
                set chain [longest_chain $edges $supply $output $nets]
                if {$chain > $height} { set height $chain }
            }
            lappend heights $height
        }
        lassign $result pmos nmos
        set result [list [expr {max($pmos, [lindex $heights 0])}] [expr {max($nmos, [lindex $heights 1])}]]
    }
    if {!$found} { fail "netlist of $cell has no stage driven by its inputs alone" }
    return $result
}

# Subcircuits of a CDL netlist: name -> {pins devices}
proc read_netlist {path} {
    set subckts {}
    set text [fileutil::cat $path]
    regsub -all {\n\+} $text { } text
    set name ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "*"} continue
        set keyword [string toupper [lindex $words 0]]
        if {$keyword eq ".SUBCKT"} {
            set name [lindex $words 1]
            set pins [lrange $words 2 end]
            set devices {}
        } elseif {$keyword eq ".ENDS"} {
            if {$name ne ""} { dict set subckts $name [list $pins $devices] }
            set name ""
        } elseif {$name ne "" && [string match {[Mm]*} [lindex $words 0]]} {
            lassign $words - drain gate source bulk model
            if {[string match -nocase pmos* $model]} {
                lappend devices [list pmos $drain $gate $source]
            } elseif {[string match -nocase nmos* $model]} {
                lappend devices [list nmos $drain $gate $source]
            } else {
                fail "$path: device [lindex $words 0] in $name has an unknown model $model"
            }
        }
    }
    if {$name ne ""} { fail "$path: subcircuit $name has no .ENDS (truncated netlist)" }
    return $subckts
}

# Copy a Liberty file without the cells that decide removes; returns {cell sequential removed ...}
proc filter_liberty {source target decide} {
    set in [open $source rb]
    set out [open $target wb]
    if {[string match *.gz $source]} {
        zlib push gunzip $in
        zlib push gzip $out
    }
    set depth 0
    set in_string 0
    set in_comment 0
    set cell ""
    set buffer {}
    set cells {}
    set line_number 0
    set library_seen 0
    while {[gets $in line] >= 0} {
        incr line_number
        set newline [expr {![eof $in]}]
        set outer [expr {$depth == 1 && !$in_string && !$in_comment}]

        # Follow braces outside strings and comments
        if {$in_string || $in_comment || [regexp {[{}"/]} $line]} {
            foreach token [regexp -all -inline {\\.|"|[{}]|/\*|\*/} $line] {
                if {$in_comment} {
                    if {$token eq "*/"} { set in_comment 0 }
                } elseif {$in_string} {
                    if {$token eq "\""} { set in_string 0 }
                } else {
                    switch -- $token {
                        "\"" { set in_string 1 }
                        "/*" { set in_comment 1 }
                        "\{" { incr depth }
                        "\}" { incr depth -1 }
                    }
                }
            }
            if {$depth < 0} { fail "$source:$line_number: unbalanced closing brace" }
        }
        if {$depth >= 1 && [regexp {^\s*library\s*\(} $line]} { set library_seen 1 }

        if {$cell eq ""} {
            if {$outer && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $line -> name]} {
                set cell $name
                set buffer [list $line]
                if {$depth == 1} { fail "$source:$line_number: cell $name opens and closes on one line" }
                continue
            }
            if {$newline} { puts $out $line } else { puts -nonewline $out $line }
            continue
        }
        lappend buffer $line
        if {$depth > 1} continue

        # Decide on a finished cell group
        if {$depth != 1 || $in_string || $in_comment} { fail "$source:$line_number: cell $cell ends inside a string or comment" }
        set body [join $buffer \n]
        set sequential [regexp {\m(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell} $body]
        set removed [{*}$decide $cell $sequential]
        if {!$removed} {
            foreach kept [lrange $buffer 0 end-1] { puts $out $kept }
            if {$newline} { puts $out [lindex $buffer end] } else { puts -nonewline $out [lindex $buffer end] }
        }
        lappend cells $cell $sequential $removed
        set cell ""
        set buffer {}
    }
    close $in
    close $out
    if {$cell ne ""} { fail "$source: truncated inside cell $cell" }
    if {$depth != 0 || $in_string || $in_comment} { fail "$source: truncated (ends at brace depth $depth)" }
    if {!$library_seen || ![llength $cells]} { fail "$source: no library group with cells" }
    return $cells
}

# Rules that remove a cell: list of {rule detail}
proc rules_of {cell sequential} {
    global stacks
    lassign [split_name $cell] base flavour
    if {[physical_only $base]} { return {} }
    set rules {}
    set drive [drive_of $base]
    if {$drive >= 0 && $drive < 1.0} { lappend rules [list drive "x[format %g $drive]"] }
    if {$flavour eq "SL" && $sequential} { lappend rules [list slvt_sequential "SLVT flop, latch or clock gate"] }
    if {[stack_family $base]} {
        if {![dict exists $stacks $cell]} { fail "no transistor netlist for $cell in [join $::netlists {, }]" }
        lassign [dict get $stacks $cell] pmos nmos
        if {max($pmos, $nmos) >= 3} { lappend rules [list stack "series p$pmos n$nmos"] }
    }
    return $rules
}

proc decide {cell sequential} {
    global verdicts
    set rules [rules_of $cell $sequential]
    dict set verdicts $cell [list $sequential $rules]
    return [expr {[llength $rules] > 0}]
}

# Find the transistor netlists
if {![llength $netlists]} {
    foreach root [list $pdk_root/asap7 $platform] {
        if {![file isdirectory $root]} continue
        foreach path [lsort [fileutil::findByPattern $root -glob *.cdl]] { lappend netlists $path }
    }
}
if {![llength $netlists]} { fail "no CDL netlists under $pdk_root/asap7 or $platform" }

# Read stack heights of the AOI, OAI, AO and OA family
set stacks {}
foreach path $netlists {
    if {!$worker} { puts "cell_list: reading netlist $path" }
    set count 0
    dict for {name subckt} [read_netlist $path] {
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base]} continue
        if {![stack_family $base]} continue
        dict set stacks $name [first_stage_stack $name $subckt]
        incr count
    }
    if {!$worker} { puts "cell_list:   $count AOI/OAI/AO/OA cells" }
}

# Filter the files of a worker and report to the parent
if {$worker} {
    foreach source $worker_files {
        set verdicts {}
        filter_liberty $source $out/[file tail $source] decide
        dict for {cell verdict} $verdicts { puts [list $source $cell {*}$verdict] }
    }
    exit 0
}

# List the Liberty files of the three flavours and corners
set sources {}
foreach path [lsort [glob -nocomplain -directory $lib_dir *.lib *.lib.gz]] {
    if {[regexp {^asap7sc7p5t_[A-Z0-9]+_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$} [file tail $path]]} {
        lappend sources $path
    }
}
if {![llength $sources]} { fail "no LVT, RVT or SLVT Liberty files in $lib_dir" }
puts "cell_list: [llength $sources] Liberty files in $lib_dir"

# Build the view in a scratch folder, replaced only on success
set partial $out.partial
file delete -force $partial
file mkdir $partial

# Filter the Liberty files in worker processes
# Each worker is this script again with --worker, and prints one verdict per cell on its standard output.
set groups {}
for {set i 0} {$i < $jobs} {incr i} { lappend groups {} }
set i 0
foreach source $sources {
    lset groups [expr {$i % $jobs}] [concat [lindex $groups [expr {$i % $jobs}]] [list $source]]
    incr i
}
set pipes {}
foreach group $groups {
    if {![llength $group]} continue
    set command [list [info nameofexecutable] [info script] --worker $partial]
    foreach path $netlists { lappend command --netlist $path }
    foreach path $group { lappend command --file $path }
    lappend pipes [open |[concat $command [list 2>@ stderr]] r]
}
set verdicts {}
set per_file {}
set status 0
foreach pipe $pipes {
    while {[gets $pipe line] >= 0} {
        lassign $line source cell sequential rules
        dict set verdicts $cell [list $sequential $rules]
        dict lappend per_file $source $cell
    }
    if {[catch {close $pipe}]} { set status 1 }
}
if {$status} { fail "a Liberty file could not be filtered" }
foreach source $sources {
    if {![dict exists $per_file $source]} { fail "$source gave no cells" }
    set cells [dict get $per_file $source]
    set removed 0
    foreach cell $cells { if {[llength [lindex [dict get $verdicts $cell] 1]]} { incr removed } }
    puts [format "cell_list: %-50s %3d cells, %3d removed" [file tail $source] [llength $cells] $removed]
}

# Add the physical-only cells from the kit's cell LEFs
if {![llength $lef_files]} {
    set lef_files [lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]]
}
set physical {}
foreach path $lef_files {
    foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [fileutil::cat $path]] {
        if {[dict exists $verdicts $name]} continue
        lassign [split_name $name] base
        if {![physical_only $base]} continue
        dict set physical $name [rules_of $name 0]
    }
}

# Write the lists
set banned [open $partial/banned.txt w]
puts $banned "# cell\trules\tdetail"
set dont_use [open $partial/dont_use.txt w]
set kept [open $partial/kept.txt w]
set counts {}
foreach cell [lsort [dict keys $verdicts]] {
    set rules [lindex [dict get $verdicts $cell] 1]
    if {![llength $rules]} {
        puts $kept $cell
        continue
    }
    set names {}
    set details {}
    foreach rule $rules {
        lappend names [lindex $rule 0]
        lappend details [lindex $rule 1]
        dict incr counts [lindex $rule 0]
    }
    puts $banned "$cell\t[join $names ,]\t[join $details {; }]"
    puts $dont_use $cell
}
foreach cell [lsort [dict keys $physical]] {
    if {[llength [dict get $physical $cell]]} { fail "physical-only cell $cell matched a removal rule" }
    puts $kept "$cell\tphysical"
}
close $banned
close $dont_use
close $kept

# Note platform synthesis maps that name removed cells
foreach path [lsort [glob -nocomplain $platform/yoSys/*.v]] {
    set named {}
    foreach word [lsort -unique [regexp -all -inline {\w+_ASAP7_75t_(?:R|L|SL)\M} [fileutil::cat $path]]] {
        if {[dict exists $verdicts $word] && [llength [lindex [dict get $verdicts $word] 1]]} { lappend named $word }
    }
    if {[llength $named]} { puts "cell_list: note: [file tail $path] names removed cells: [join $named { }]" }
}

# Replace the previous view
file delete -force $out
file rename $partial $out
set total 0
dict for {cell verdict} $verdicts { if {[llength [lindex $verdict 1]]} { incr total } }
puts "cell_list: [dict size $verdicts] Liberty cells, $total removed ([join [lmap {rule count} $counts {format "%s %d" $rule $count}] {, }]), [dict size $physical] physical-only cells kept"
puts "cell_list: view written to $out"
