# Cell audit test

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work $root/build/tests/audit
set kit $root/build/kit
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set failures 0

proc show {output} {
    puts [join [lmap line [split $output \n] {string cat "    " $line}] \n]
}

# Run the audit and compare its exit status
proc expect {status_wanted design} {
    set status [catch {exec [info nameofexecutable] $::root/scripts/audit_cells.tcl --kit $::kit $design 2>@1} output]
    if {$status} { set status [lindex $::errorCode 2] }
    show $output
    set wanted [expr {$status_wanted ? "fails" : "passes"}]
    if {$status == $status_wanted} {
        puts "  ok    audit [file tail $design] $wanted"
    } else {
        puts "  FAIL  audit [file tail $design] should have exit status $status_wanted, got $status"
        incr ::failures
    }
}

file delete -force $work
file mkdir $work

# Build the view if the checkout has none yet
if {![file exists $kit/banned.txt]} {
    puts "audit test: building the view in $kit"
    exec [info nameofexecutable] $root/scripts/cell_list.tcl --out $kit --jobs 2 >@ stdout 2>@ stderr
}

# Audit the netlists
puts "audit test: netlists"
expect 0 $root/tests/cases/audit_clean.v
expect 1 $root/tests/cases/audit_banned.v
expect 1 $root/tests/cases/audit_slvt.v
expect 1 $root/tests/cases/audit_escaped_banned.v

# Audit databases made from the same netlists
puts "audit test: databases"
foreach case {clean banned} {
    set script $work/$case.tcl
    set channel [open $script w]
    puts $channel "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    foreach flavour {R L SL} { puts $channel "read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" }
    puts $channel "read_lef $platform/lef/fakeram7_128x64.lef"
    puts $channel "read_verilog $root/tests/cases/audit_$case.v"
    puts $channel "link_design audit_top"
    puts $channel "write_db $work/audit_$case.odb"
    close $channel
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit $script 2>@1} output]} {
        show $output
        puts "  FAIL  could not write audit_$case.odb"
        incr failures
        continue
    }
}
expect 0 $work/audit_clean.odb
expect 1 $work/audit_banned.odb

if {$failures} {
    puts "audit test: FAILED ($failures checks)"
    exit 1
}
puts "audit test: PASSED"
