name,figure,value
fiord_slv,bench_solve_cycles,621
fiord_slv,bench_steps_from_ns,60465.9
fiord_slv,bench_steps_to_ns,65325.9
fiord_slv,cell_area_um2,11025.1
fiord_slv,core_area_um2,230691
fiord_slv,die_area_um2,231232
fiord_slv,excepted_endpoints,356
fiord_slv,exceptions,14
fiord_slv,hold_slack_ns,0.011183
fiord_slv,max_delays_ns,1.25
fiord_slv,period_ns,1.25
fiord_slv,power_mw,225.351
fiord_slv,setup_slack_ns,0.019105
fiord_slv,synth_cells,83335
fiord_slv,timed_endpoints,39514
fiord_slv,wire_length_um,758384
fiord_subnet,bench_solve_cycles,621
fiord_subnet,bench_steps_from_ns,60465.9
fiord_subnet,bench_steps_to_ns,65325.9
fiord_subnet,cell_area_um2,10434.3
fiord_subnet,core_area_um2,20093.1
fiord_subnet,die_area_um2,20718.1
fiord_subnet,excepted_endpoints,0
fiord_subnet,exceptions,2
fiord_subnet,hold_slack_ns,0.007194
fiord_subnet,period_ns,1.25
fiord_subnet,power_mw,26.0165
fiord_subnet,setup_slack_ns,0.035234
fiord_subnet,synth_cells,82770
fiord_subnet,timed_endpoints,33558
fiord_subnet,wire_length_um,403291
