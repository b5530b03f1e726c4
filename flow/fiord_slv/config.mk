# Top level fiord_slv

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk
FIORD_FLOW := $(FIORD_ROOT)/flow

export DESIGN_NAME = fiord_slv
export DESIGN_NICKNAME = fiord_slv

# Sources, with the hardened partition as its abstract once the partition is placed, else as a black box
FIORD_RTL = $(FIORD_ROOT)/rtl
FIORD_SUBNET_VIEWS = $(FIORD_ROOT)/build/fiord_subnet
FIORD_SUBNET_LEF = $(wildcard $(FIORD_SUBNET_VIEWS)/fiord_subnet.lef)
FIORD_SUBNET_LIB = $(wildcard $(FIORD_SUBNET_VIEWS)/fiord_subnet_typ.lib)
FIORD_TOP_RTL = $(filter-out $(FIORD_RTL)/fiord_pkg.sv,$(wildcard $(FIORD_RTL)/*.sv))
ifeq ($(FIORD_SUBNET_LIB),)
export SYNTH_BLACKBOXES = fiord_subnet
else
FIORD_TOP_RTL := $(filter-out $(FIORD_RTL)/fiord_subnet.sv $(FIORD_RTL)/subnet_%.sv,$(FIORD_TOP_RTL))
endif
export VERILOG_FILES = $(FIORD_RTL)/fiord_pkg.sv $(FIORD_TOP_RTL)
export SDC_FILE ?= $(FIORD_ROOT)/constraints/fiord_slv.func.sdc

# The partition's SRAM view, read because the partition's sources may be parsed too
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FIORD_SUBNET_LEF)
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(FIORD_SUBNET_LIB)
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
