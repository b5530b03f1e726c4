# Fiord-SLV top level (fiord_slv): limits from the specification

kind = "block"
kit = "asap7"

# Twice the top's own planned size: a ceiling, since synthesis settings alone move the count by half.
# The plan's 19,000 cells were corrected to 80,000 at the first synthesis, with one FMA lane a partition.
cells = 160000

[limits]
# The 2.5% static drop per rail is shared: 1.5% at the top, 1.0% inside a partition
ir_drop_pct = 1.5

[routing]
# Signals on M1 to M7, M8 and M9 for power only
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Bound on the APB-to-core crossings and the asynchronous reset inputs: one core period
max_delay_ns = 1.25

# Core clock, functional mode: 800 MHz, hold 8 ps and setup 30 ps uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Core clock pin as the scan clock: 100 MHz shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core, 100 MHz in both modes
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Injection and voltage streams: inputs 500 ps, outputs 560 ps
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Step strobe: 500 ps
[[timing.port]]
name = ["step_strobe"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB: 4.5 ns each way
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan pins in functional mode: driver and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: every port gets 3 ns of the 10 ns shift period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput with one FMA lane a partition, the lane count that the first synthesis set: one full solve
# with one switch event per subnetwork in every 800-cycle model step (1 MS/s at 800 MHz), on every link
# map, as the largest solve_cycles that any bench run prints. A strobe sampled at the edge that takes a
# step's last word finds that step running, so a strobe every 800 cycles needs steps of at most 799.
# Two lanes would be held to 399 cycles (2 MS/s).
[[goal]]
figure = "bench_max_solve_cycles"
max = 799

# Outline at RTL freeze: the 3 x 3 partition grid with 12 um channels and the west strip with its keep-out,
# 501.34 x 461.70 um (aspect 1.09)
[[goal]]
figure = "die_area_um2"
max = 231500
