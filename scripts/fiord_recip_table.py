#!/usr/bin/env python3
# Reciprocal seed table generator

# Print the case items of the seed table in rtl/fiord_recip.sv
for index in range(128):
    divisor = 257 + 2 * index
    seed = (2 * (1 << 24) + divisor) // (2 * divisor)
    assert (1 << 15) <= seed < (1 << 16)
    print(f"      7'd{index}: seed = 16'd{seed};")
