# Fiord-SLV partition, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan controls high, because this mode shifts the chains with every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
# Give the outside 3.5 ns of each port path: the 3 ns that the chip's tester takes, and 500 ps for the top's route to the die edge
set core [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_en test_mode scan_in[*] dn_valid dn_kind[*] dn_addr[*] dn_data[*] step_start link_valid link_index[*] link_data[*] up_ready}]
set outputs [get_ports {scan_out[*] up_valid up_kind[*] up_index[*] up_data[*] step_done step_flags[*]}]
set_input_delay {*}$core -max 3500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3500 $outputs
set_output_delay {*}$core -min 0 $outputs
