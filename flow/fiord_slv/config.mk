# Top level fiord_slv

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk
FIORD_FLOW := $(FIORD_ROOT)/flow

export DESIGN_NAME = fiord_slv
export DESIGN_NICKNAME = fiord_slv

# Sources, with the hardened partition as a black box
FIORD_RTL = $(FIORD_ROOT)/rtl
export VERILOG_FILES = $(FIORD_RTL)/fiord_pkg.sv \
                       $(filter-out $(FIORD_RTL)/fiord_pkg.sv,$(wildcard $(FIORD_RTL)/*.sv))
export SDC_FILE ?= $(FIORD_ROOT)/constraints/fiord_slv.func.sdc
export SYNTH_BLACKBOXES = fiord_subnet

# The partition's SRAM view, read only because the partition's sources are parsed too
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
override LIB_FILES = $(FIORD_CELL_LIBS) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Allow the Schur program table (256 x 29 ROM), which yosys counts as a memory
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan, sized from the partition's abstract
export PRE_FLOORPLAN_TCL = $(FIORD_FLOW)/fiord_slv/pre_floorplan.tcl
export FIORD_FLOW
export FIORD_CHANNEL = 12
export FIORD_KEEP_OUT = 40
export MACRO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_slv/floorplan.tcl
export PLACE_PINS_ARGS = -exclude left:0-$(FIORD_KEEP_OUT) -exclude bottom:0-$(FIORD_KEEP_OUT)
export PRE_IO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_slv/pin_place.tcl
export MAX_ROUTING_LAYER = M7
