# Fiord-SLV partition, functional mode

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan controls low, because functional use runs with scan off and each clock gate under its own enable
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty has a typical corner only
set sram_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Give the top 750 ps of each port path. Every port is registered at its pin here and again in the centre tile,
# the top's register and a route of up to 150 um take about 270 ps, and the rest covers the skew between the levels.
set core [at_mean_arrival clk]

# Distributor, link broadcast, step start, result ready and reset, all registered at the pin
set inputs [get_ports {rst_n dn_valid dn_kind[*] dn_addr[*] dn_data[*] step_start link_valid link_index[*] link_data[*] up_ready}]
set_input_delay {*}$core -max 750 $inputs
set_input_delay {*}$core -min 0 $inputs

# Results and step done, registered at the pin
set outputs [get_ports {up_valid up_kind[*] up_index[*] up_data[*] step_done step_flags[*]}]
set_output_delay {*}$core -max 750 $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan ports, idle in this mode, with the same budgets
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 750 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
