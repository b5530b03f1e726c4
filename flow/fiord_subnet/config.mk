# Partition fiord_subnet

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk
FIORD_FLOW := $(FIORD_ROOT)/flow

export DESIGN_NAME = fiord_subnet
export DESIGN_NICKNAME = fiord_subnet

# Sources
FIORD_RTL = $(FIORD_ROOT)/rtl
export VERILOG_FILES = $(FIORD_RTL)/fiord_pkg.sv \
                       $(filter-out $(FIORD_RTL)/fiord_pkg.sv $(FIORD_RTL)/fiord_slv.sv,$(wildcard $(FIORD_RTL)/fiord_*.sv)) \
                       $(wildcard $(FIORD_RTL)/subnet_*.sv)
export SDC_FILE ?= $(FIORD_ROOT)/constraints/fiord_subnet.flow.sdc

# Inverse store macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
override LIB_FILES = $(FIORD_CELL_LIBS) $(ADDITIONAL_LIBS)

# Repair at both corners; the SRAM has a typical view only, derated in the SDC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FIORD_CELL_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FIORD_CELL_LIBS_FF) $(ADDITIONAL_LIBS)
# Typical cells, for the typical view only (not a repair corner)
export TYPICAL_LIB_FILES = $(FIORD_CELL_LIBS_TT) $(ADDITIONAL_LIBS)
export FIORD_SDC = $(SDC_FILE)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan: square core at 54% of cells (scan flops included) and macros
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08

# Swap in the scan flops before the core is sized, so that the 54% counts their larger area
export PRE_FLOORPLAN_TCL = $(FIORD_FLOW)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_subnet/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FIORD_FLOW)/fiord_subnet/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FIORD_FLOW)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FIORD_FLOW)/fiord_subnet/pin_place.tcl
export FIORD_SCAN_MAX_LENGTH = 250
