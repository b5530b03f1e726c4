# Cell list view test

package require fileutil

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work $root/build/tests/cell_list
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set installed $flow_home/platforms/asap7/lib/NLDM
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}

# Run the script; returns {status output}
proc run_cell_list {args} {
    set status [catch {exec [info nameofexecutable] $::root/scripts/cell_list.tcl {*}$args 2>@1} output]
    return [list $status $output]
}

proc show {output} {
    puts [join [lmap line [split $output \n] {string cat "    " $line}] \n]
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc cells_in {path} {
    set names {}
    foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read_text $path]] { lappend names $name }
    return $names
}

file delete -force $work
file mkdir $work

# Build the view from the installed kit
puts "cell_list test: building the view from $installed"
lassign [run_cell_list --out $work/kit --jobs 2] status output
show $output
check {$status == 0} "script finishes on the installed kit"
if {$status} {
    puts "cell_list test: FAILED"
    exit 1
}
set kit $work/kit

# Load the lists
set rules {}
foreach line [split [fileutil::cat $kit/banned.txt] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] cell rule detail
    dict set rules $cell $rule
}
set kept {}
foreach line [split [fileutil::cat $kit/kept.txt] \n] {
    if {$line ne ""} { dict set kept [lindex [split $line \t] 0] 1 }
}
set dont_use [lsort [regexp -all -inline {\S+} [fileutil::cat $kit/dont_use.txt]]]
check {$dont_use eq [lsort [dict keys $rules]]} "dont_use.txt lists exactly the cells of banned.txt ([llength $dont_use])"

# Check one removed and one kept cell for each rule
puts "cell_list test: removed and kept cells"
foreach {cell rule} {
    AOI211x1_ASAP7_75t_R stack
    AO221x1_ASAP7_75t_R stack
    OA211x2_ASAP7_75t_R stack
    DFFHQNx1_ASAP7_75t_SL slvt_sequential
    ICGx1_ASAP7_75t_SL slvt_sequential
    DHLx1_ASAP7_75t_SL slvt_sequential
    INVxp33_ASAP7_75t_R drive
    HAxp5_ASAP7_75t_R drive
} {
    check {[dict exists $rules $cell] && $rule in [split [dict get $rules $cell] ,]} "$cell removed by $rule"
}
foreach cell {
    AOI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_SL INVx1_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_R DECAPx1_ASAP7_75t_R
} {
    check {[dict exists $kept $cell] && ![dict exists $rules $cell]} "$cell kept"
}

# Check the surviving AOI, OAI, AO and OA cells of each flavour
foreach flavour {R L SL} {
    set survivors {}
    dict for {cell -} $kept {
        if {[regexp "^((?:A\\d*O|O\\d*A)\\w*?)x\\d+_ASAP7_75t_$flavour\$" $cell -> base]} { lappend survivors $base }
    }
    set expected {AO21 AO22 AOI21 AOI22 OA21 OA22 OAI21 OAI22}
    check {[lsort -unique $survivors] eq $expected} "surviving AOI/OAI/AO/OA cells ($flavour): [lsort -unique $survivors]"
}

# Check the Liberty copies themselves
puts "cell_list test: Liberty copies"
set ao $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
set ao_cells [cells_in $ao]
check {"AOI211x1_ASAP7_75t_R" ni $ao_cells && "AO221x1_ASAP7_75t_R" ni $ao_cells} "AOI211x1 and AO221x1 absent from [file tail $ao]"
check {"AOI22x1_ASAP7_75t_R" in $ao_cells && "AO22x1_ASAP7_75t_R" in $ao_cells} "AOI22x1 and AO22x1 present in [file tail $ao]"
set seq_slvt [cells_in $kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
set seq_lvt [cells_in $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
check {![llength $seq_slvt] && "DFFHQNx1_ASAP7_75t_L" in $seq_lvt} "SLVT sequential copy empty, LVT copy keeps DFFHQNx1"
set copies [lsort [glob -tails -directory $kit *.lib *.lib.gz]]
set originals {}
foreach path [glob -tails -directory $installed *.lib *.lib.gz] {
    if {[regexp {_(LVT|RVT|SLVT)_(SS|TT|FF)_} $path]} { lappend originals $path }
}
check {$copies eq [lsort $originals]} "one copy for each of the [llength $originals] installed LVT, RVT and SLVT files"

# Check that a copy differs from its original by removed cell groups only
foreach name {asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib} {
    set source [split [read_text $installed/$name] \n]
    set copy [split [read_text $kit/$name] \n]
    set i 0
    set subsequence 1
    foreach line $copy {
        while {$i < [llength $source] && [lindex $source $i] ne $line} { incr i }
        if {$i >= [llength $source]} { set subsequence 0; break }
        incr i
    }
    set expected {}
    foreach cell [cells_in $installed/$name] { if {![dict exists $rules $cell]} { lappend expected $cell } }
    check {$subsequence && [cells_in $kit/$name] eq $expected} "$name: lines only removed, [llength $expected] cells left"
}

# Fail on a netlist that lacks a cell
puts "cell_list test: bad inputs"
set bad $work/bad_netlist
file mkdir $bad/lib
file link -symbolic $bad/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $installed/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
set text [fileutil::cat $pdk_root/asap7/netlist/asap7sc7p5t_28_R.cdl]
regsub {\.SUBCKT AOI22x1_ASAP7_75t_R .*?\.ENDS\n} $text {} text
fileutil::writeFile $bad/asap7sc7p5t_28_R.cdl $text
lassign [run_cell_list --out $bad/kit --lib-dir $bad/lib --netlist $bad/asap7sc7p5t_28_R.cdl] status output
show $output
check {$status != 0 && [string match "*no transistor netlist for AOI22x1_ASAP7_75t_R*" $output]} "netlist without AOI22x1: script fails"
check {![file exists $bad/kit]} "no view written after the failure"

# Fail on a truncated Liberty file
set bad $work/bad_liberty
file mkdir $bad/lib
set lines [split [fileutil::cat $installed/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] \n]
fileutil::writeFile $bad/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib [join [lrange $lines 0 [expr {[llength $lines] / 2}]] \n]\n
lassign [run_cell_list --out $bad/kit --lib-dir $bad/lib] status output
show $output
check {$status != 0 && [string match "*truncated*" $output]} "truncated SEQ Liberty: script fails"
check {![file exists $bad/kit]} "no view written after the failure"

if {$failures} {
    puts "cell_list test: FAILED ($failures checks)"
    exit 1
}
puts "cell_list test: PASSED"
