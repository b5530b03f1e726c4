# Top final report: M8 and M9 resistance

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). The resistances
# are the extraction rules' sheet values; the capacitance is M7's, since no signal runs on them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
