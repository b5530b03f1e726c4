# Fiord-SLV top, constraints for the implementation flow
#
# The functional mode with the scan controls free: under case analysis the flow would neither
# buffer scan_en nor repair hold on the shift paths. Sign-off holds them in each mode.

source $::env(FIORD_CONSTRAINTS)/fiord_slv.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Time the scan controls for shift, the only mode in which they change. The shift clock's period
# is 10 ns, eight core periods; sign-off's shift mode times these paths at that period.
set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
# The scan enable's input delay counts from clk, so its paths to the APB slave's flops fall under the
# clk-to-pclk bound above; cut their setup here, since sign-off's shift mode times them on pclk.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
