name,figure,value
fiord_subnet,bench_solve_cycles,620
fiord_subnet,cell_area_um2,10434.3
fiord_subnet,core_area_um2,20093.1
fiord_subnet,die_area_um2,20718.1
fiord_subnet,excepted_endpoints,0
fiord_subnet,exceptions,2
fiord_subnet,hold_slack_ns,0.007194
fiord_subnet,period_ns,1.25
fiord_subnet,power_mw,20.8091
fiord_subnet,setup_slack_ns,0.035234
fiord_subnet,synth_cells,82770
fiord_subnet,timed_endpoints,33558
fiord_subnet,wire_length_um,403291
