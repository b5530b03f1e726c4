# Fiord-SLV top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold the scan controls high, because this mode shifts the chains with every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty has a typical corner only
set sram_cells [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Split the scan ports by clock
# The last top chain holds the APB slave's pclk flops, so its two ports are timed on pclk
set pclk_chains {359}
set core_scan_inputs {}
set core_scan_outputs {}
set apb_scan_inputs {}
set apb_scan_outputs {}
for {set chain 0} {$chain < 360} {incr chain} {
    if {$chain in $pclk_chains} {
        lappend apb_scan_inputs scan_in[$chain]
        lappend apb_scan_outputs scan_out[$chain]
    } else {
        lappend core_scan_inputs scan_in[$chain]
        lappend core_scan_outputs scan_out[$chain]
    }
}

# Core clock: stream, strobe and scan ports, 3 ns outside
set core [at_mean_arrival clk]
set core_inputs [get_ports [concat step_strobe in_valid {in_data[*]} in_last out_ready scan_en test_mode $core_scan_inputs]]
set core_outputs [get_ports [concat in_ready out_valid {out_data[*]} {out_index[*]} out_last $core_scan_outputs]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock: APB ports and the scan chain of the APB slave, 3 ns outside
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports [concat [get_ports -filter "direction == input" apb_*] $apb_scan_inputs]]
set apb_outputs [get_ports [concat [get_ports -filter "direction == output" apb_*] $apb_scan_outputs]]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# Bound rst_n and presetn to one core period instead of giving them an input delay, because both are asynchronous inputs
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Cut their hold checks, because assertion is asynchronous and release passes through a synchronizer
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Bound core-to-APB paths to one core period, because the clocks are asynchronous and each path ends in a synchronizer or a handshake-held register
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound APB-to-core paths the same way, for the same reason
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Cut hold from clk to pclk, because the clocks have no phase relation and the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Cut hold from pclk to clk, for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
