# Fiord-SLV partition (fiord_subnet, placed eight times): limits from the specification

kind = "block"
kit = "asap7"

# Twice the partition's planned size: a ceiling, since synthesis settings alone move the count by half.
# The plan's 26,000 cells were corrected to 80,000 at the first synthesis, with one FMA lane.
cells = 160000

[limits]
# The partition's share of the 2.5% static drop per rail; the top takes the other 1.5%
ir_drop_pct = 1.0

[routing]
# Partitions use M1 to M6 only, supplies included
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each SRAM is counted at 2 mW for power and IR drop
macro_mw = { fakeram7_128x64 = 2.0 }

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

# Outline at RTL freeze: the square die that 54% utilization gives, 143.96 um a side
[[goal]]
figure = "die_area_um2"
max = 20730
