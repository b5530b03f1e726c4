include = "signoff/fiord_subnet.limits.toml"
design = "designs/fiord_subnet.json"

[files]
synth = "build/fiord_subnet/synth/1_synth.v"
odb = "build/fiord_subnet/final/6_final.odb"
gds = "build/fiord_subnet/final/6_final.gds"

# The power run: the workload test with pclk at its signed-off 10 ns throughout (the bench
# otherwise runs it at twice the core period for bulk inverse loads), over the steps alone, from
# the end of the configuration to the last step's end
[power]
workload = "test=workload +bulk_pclk=0"
from_ns = "steps_from_ns"
to_ns = "steps_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/fiord_subnet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiord_subnet.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[retimed]]
registers = ["u_lanes.g_lane[0].issue_valid", "u_lanes.slots[129]", "u_sequencer.g_pipe_one.a_slots[129]"]
reason = "synthesis merges these with registers of equal next state, so no register of their names is left; the lane's issue flag is the valid bit of its tag register"

# Partition port budgets, derived in the specification (Partition budgets):
# the top's register and route take 750 ps of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Shift: the tester's 3 ns at the die edge plus 500 ps of top route
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
