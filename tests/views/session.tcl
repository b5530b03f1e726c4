# One session of the view correction test (tests/views/run.sh); VIEW_TASK is write, flat or view

set root $::env(VIEW_ROOT)
set cases $root/tests/cases
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
switch $::env(VIEW_TASK) {
  write {
    # The partition alone, its view written and corrected as the flow does
    read_verilog $cases/flat_hold_subnet.v
    link_design fiord_subnet
    read_spef $cases/flat_hold_subnet.spef
    source $cases/view_subnet.sdc
    source $root/flow/scripts/view_corrections.tcl
    fiord_view_load
    set_propagated_clock [all_clocks]
    report_worst_slack -min
    write_timing_model -library_name fiord_subnet_fast $::env(VIEW_OUT)/uncorrected.lib
    file copy -force $::env(VIEW_OUT)/uncorrected.lib $::env(VIEW_OUT)/corrected.lib
    fiord_correct_view $::env(VIEW_OUT)/corrected.lib fast
  }
  flat - view {
    # The top with the partition as its netlist (flat) or as a view
    if { $::env(VIEW_TASK) eq "view" } {
      read_liberty $::env(VIEW_LIB)
    } else {
      read_verilog $cases/flat_hold_subnet.v
    }
    read_verilog $cases/flat_hold_top.v
    link_design fiord_slv
    read_spef $cases/flat_hold_top.spef
    if { $::env(VIEW_TASK) eq "flat" } {
      read_spef -path u_subnet_0 $cases/flat_hold_subnet.spef
    }
    source $cases/flat_hold.sdc
    set_propagated_clock [all_clocks]
    # Hold slack of each crossing: into the partition, and out of it into the top's register
    set into [expr { $::env(VIEW_TASK) eq "view" ? "u_subnet_0/d_in" : "u_subnet_0/u_port/in_reg/D" }]
    foreach {name pin} [list into $into out capture_reg/D] {
      set ends [find_timing_paths -path_delay min -to [get_pins $pin]]
      if { [llength $ends] != 1 } {
        error "no hold path to $pin"
      }
      puts [format "crossing %s %.3f" $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
}
