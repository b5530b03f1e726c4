# Hand-off views of a hardened block, one corner a session: with several corners loaded,
# write_timing_model gives the fast view the slow clock-to-output, which hides hold at the top.
# write_timing_model ignores the derates and the clock pin's slew, and gives each output the late
# path only: view_corrections.tcl then mends the written view (see there).
#
# Environment: FIORD_VIEW_ODB (database), FIORD_VIEW_SPEF (parasitics, or empty before routing),
# FIORD_VIEW_LIBS (Liberty of one corner; default the flow's SLOW_LIB_FILES or FAST_LIB_FILES), FIORD_VIEW_CORNER (slow or fast), FIORD_VIEW_SDC,
# FIORD_VIEW_OUT (folder), FIORD_VIEW_LEF (1 to write the abstract LEF too)

foreach name {FIORD_VIEW_ODB FIORD_VIEW_CORNER FIORD_VIEW_SDC FIORD_VIEW_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views: $name is not set"
  }
}
set corner $::env(FIORD_VIEW_CORNER)
# The corner's Liberty, as the flow lists it (SLOW_LIB_FILES, FAST_LIB_FILES) unless given
set libs_name [string toupper $corner]_LIB_FILES
if { [info exists ::env(FIORD_VIEW_LIBS)] && $::env(FIORD_VIEW_LIBS) ne "" } {
  set libs $::env(FIORD_VIEW_LIBS)
} elseif { [info exists ::env($libs_name)] } {
  set libs $::env($libs_name)
} else {
  error "views: no Liberty for corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FIORD_VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

if { [info exists ::env(FIORD_VIEW_SPEF)] && $::env(FIORD_VIEW_SPEF) ne "" } {
  read_spef $::env(FIORD_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The committed SDC, with two changes for the model. The clock port gets no driving cell, since
# write_timing_model would count that cell into every arc. Case analysis is left out, so that the
# model holds the shift paths too, and the top times both modes from it.
set file [open $::env(FIORD_VIEW_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^(\s*set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if { $count != 1 } {
  error "views: expected one set_driving_cell on \[all_inputs\] in $::env(FIORD_VIEW_SDC), found $count"
}
set count [regsub -all -line {^\s*set_case_analysis .*$} $text {# (case analysis left out of the model)} text]
if { $count < 1 } {
  error "views: no set_case_analysis found in $::env(FIORD_VIEW_SDC)"
}
set view_sdc [file join $::env(FIORD_VIEW_OUT) ${design}_${corner}.sdc]
file mkdir $::env(FIORD_VIEW_OUT)
set file [open $view_sdc w]
puts $file $text
close $file

set ::clock_tree_built [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
source $view_sdc
source [file join [file dirname [info script]] view_corrections.tcl]
fiord_view_load
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
# write_timing_model adds the source latency itself
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
set lib_file [file join $::env(FIORD_VIEW_OUT) ${design}_${corner}.lib]
write_timing_model -library_name ${design}_${corner} $lib_file
fiord_correct_view $lib_file $corner
if { [info exists ::env(FIORD_VIEW_LEF)] && $::env(FIORD_VIEW_LEF) eq "1" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(FIORD_VIEW_OUT) ${design}.lef]
}
puts "views: wrote $design at $corner to $::env(FIORD_VIEW_OUT)"
