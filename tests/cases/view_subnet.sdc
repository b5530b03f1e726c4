# Constraints of the two-flop partition of the flat hold case, written as a partition's view
# constraints are: no driving cell on the clock port, budgets against the clock's edge

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports d_in]
set_load 10 [get_ports q_out]
set_input_delay -clock clk -max 750 [get_ports d_in]
set_input_delay -clock clk -min 0 [get_ports d_in]
set_output_delay -clock clk -max 750 [get_ports q_out]
set_output_delay -clock clk -min 0 [get_ports q_out]
