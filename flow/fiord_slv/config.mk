# Top level fiord_slv

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk
FIORD_FLOW := $(FIORD_ROOT)/flow

export DESIGN_NAME = fiord_slv
export DESIGN_NICKNAME = fiord_slv

# Sources. Synthesis takes the partition as a black box through its Liberty view, so the partition's
# RTL is left out; the views come from the routed partition (build/fiord_subnet/views), or from
# the placed one until that exists (build/fiord_subnet/placed_views), which serves early runs only.
FIORD_RTL = $(FIORD_ROOT)/rtl
FIORD_SUBNET_DIR = $(FIORD_ROOT)/build/fiord_subnet
FIORD_SUBNET_VIEWS ?= $(firstword $(patsubst %/fiord_subnet_slow.lib,%,$(wildcard \
  $(FIORD_SUBNET_DIR)/views/fiord_subnet_slow.lib $(FIORD_SUBNET_DIR)/placed_views/fiord_subnet_slow.lib)) \
  $(FIORD_SUBNET_DIR)/views)
FIORD_TOP_RTL = $(filter-out $(FIORD_RTL)/fiord_pkg.sv $(FIORD_RTL)/fiord_subnet.sv $(FIORD_RTL)/subnet_%.sv,$(wildcard $(FIORD_RTL)/*.sv))
export VERILOG_FILES = $(FIORD_RTL)/fiord_pkg.sv $(FIORD_TOP_RTL)
export SDC_FILE ?= $(FIORD_ROOT)/constraints/fiord_slv.flow.sdc
export FIORD_SDC = $(SDC_FILE)

# The partition's SRAM view, and the partition's own views
FIORD_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
FIORD_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(FIORD_SRAM_LEF) $(FIORD_SUBNET_VIEWS)/fiord_subnet.lef
export ADDITIONAL_LIBS = $(FIORD_SRAM_LIB) $(FIORD_SUBNET_VIEWS)/fiord_subnet_slow.lib
override LIB_FILES = $(FIORD_CELL_LIBS) $(ADDITIONAL_LIBS)

# The routed partition's GDS, merged into the top's
export ADDITIONAL_GDS = $(FIORD_SUBNET_DIR)/final/6_final.gds

# Repair at both corners, with the partition's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FIORD_CELL_LIBS) $(FIORD_SRAM_LIB) $(FIORD_SUBNET_VIEWS)/fiord_subnet_slow.lib
export FAST_LIB_FILES = $(FIORD_CELL_LIBS_FF) $(FIORD_SRAM_LIB) $(FIORD_SUBNET_VIEWS)/fiord_subnet_fast.lib

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Allow the Schur program table (256 x 29 ROM), which yosys counts as a memory
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan, sized from the partition's abstract
export PRE_FLOORPLAN_TCL = $(FIORD_FLOW)/fiord_slv/pre_floorplan.tcl
export FIORD_FLOW
# Channels between the partitions: at most 12 um by the specification. The partitions' places are
# rounded to the placement grid, which widened four of T26's channels set at 12.0 to 12.01-12.02 um,
# so the channel is set a little under the limit.
export FIORD_CHANNEL = 11.9
export FIORD_KEEP_OUT = 40
export FIORD_EDGE = 2.7
export MACRO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_slv/floorplan.tcl
export PLACE_PINS_ARGS = -exclude left:0-$(FIORD_KEEP_OUT) -exclude bottom:0-$(FIORD_KEEP_OUT)
export PRE_IO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_slv/pin_place.tcl
export MAX_ROUTING_LAYER = M7
# Global routing layers: M2 to M7, and M8 with no capacity so that M7 stays open over the partitions
export FASTROUTE_TCL = $(FIORD_FLOW)/fiord_slv/fastroute.tcl

# Scan: the synchronizers' stages stay off the chains; chains 320 to 358 take the core clock's
# flops and chain 359 the APB slave's pclk flops (chains 0 to 319 are the partitions')
export FIORD_SCAN_KEEP = */u_sync/*
export FIORD_SCAN_GROUPS = 320 358 clk 359 359 pclk
export FIORD_SCAN_MAX_LENGTH = 250
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FIORD_FLOW)/scripts/scan_stitch.tcl
# After global placement: join the partitions' chain ends to their ports without the flow's port
# buffers, which land far away in the channels since no rows lie under a partition, and move the
# collector's send registers back to its multiplexers
export POST_GLOBAL_PLACE_TCL = $(FIORD_FLOW)/fiord_slv/global_place_post.tcl

# Power grid: cell grid, M7 straps over the partitions, M8 and M9 mesh
export PDN_TCL = $(FIORD_FLOW)/fiord_slv/pdn.tcl

# Placement. At 0.60 the placer spread the centre tile's units into the channels around it (T16:
# 3,193 Schur cells in the north channel, 2,800 cells in the channel between the north-west and
# north partitions, where both partitions' pin corners meet), and global routing overflowed there;
# at 0.70 those channels hold 304 and 236 cells and global routing ends without overflow (T18).
export PLACE_DENSITY = 0.70

# Clock tree: the partitions stay on the tree, which allows for their insertion delay from their views.
# Once it is built, the chains are re-stitched in the tree's order (cts_post.tcl).
export FIORD_CTS_DETACH = fakeram7_128x64
export PRE_CTS_TCL = $(FIORD_FLOW)/fiord_slv/cts_pre.tcl
export POST_CTS_TCL = $(FIORD_FLOW)/fiord_slv/cts_post.tcl
# The Schur flop store's 49 word gates: the tree builder leaves their clocks alone, each gate is sized
# up and drives four BUFx6f, one at the centre of each quarter of its 32 flops (cts_pre.tcl,
# gated_clock.tcl). The tree builder's own H-trees under them overlapped and held the detailed
# route (T21); driven straight, the flops' clock slew at the typical corner was 137 ps, and with four
# buffers a gate 52 ps (placement estimate, against the kit's 60 ps).
export FIORD_CTS_SKIP_GATES = u_schur/u_store/g_word*.u_gate/u_icg
export FIORD_CTS_GATE_MASTER = ICGx4_ASAP7_75t_R
export FIORD_GATE_GROUPS = 4
export FIORD_GATE_BUFFER = BUFx6f_ASAP7_75t_L
# Once the tree is built, each partition's clock pin may get a buffer of its own, fed from the tree
# net within this distance (um) whose arrival best offsets the partition's own latency
# (partition_clock.tcl)
export FIORD_PARTITION_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export FIORD_PARTITION_CLOCK_REACH = 150
# Buffer long clock wires while the tree is built, so that balancing counts them: the west strip's
# leaves hang 80 to 160 um from the tree's levels, and buffered only by the repair after balancing
# they were clocked about 240 ps late (run T12)
export CTS_BUF_DISTANCE = 60

# Final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FIORD_FLOW)/fiord_slv/final_pre.tcl

# Global route, with larger reserves on M2 and M3 set at its start (global_route_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FIORD_FLOW)/fiord_slv/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Detailed route: back to M2 to M7 for signals, since M8 and M9 carry the power mesh
export PRE_DETAIL_ROUTE_TCL = $(FIORD_FLOW)/fiord_slv/detail_route_pre.tcl
