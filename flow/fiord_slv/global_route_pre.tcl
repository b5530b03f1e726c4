# Global routing reserves of the top on M2 and M3, set just before global routing so that placement
# keeps the floorplan's reserves (fastroute.tcl).
#
# In T18's detailed route, 56% of the first pass's 33,520 violations lay on M2 and 26% on M3
# (end-of-line keep-out, shorts and spacing by the cell pins), while global routing had filled M2 to
# only a fifth of its capacity: the 0.25 reserve left the router too many wires to fit between the
# pins on M2. A reserve of 0.5 on M2 and 0.35 on M3 moves that demand up (T18's tree: M2 demand
# 335,393 -> 258,194, no overflow), as the partition's and other blocks' larger reserves did.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
