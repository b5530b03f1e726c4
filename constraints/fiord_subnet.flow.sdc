# Fiord-SLV partition, constraints for the implementation flow
#
# The functional mode with the scan controls free: under case analysis the flow would neither
# buffer scan_en nor repair hold on the shift paths. Sign-off holds them in each mode.

source $::env(FIORD_CONSTRAINTS)/fiord_subnet.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
