# A clock-slew budget below what the routed top delivers at its partitions' clock pins (about 46 to
# 48 ps at slow on T32b), so that scripts/clock_pin_slew.sh must fail on it
array set fiord_view_clock_slew {slow 30 typical 20 fast 15}
