# Restricted ASAP7 view shared by both levels

export PLATFORM = asap7
FIORD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# The flow SDCs source the functional ones from here
export FIORD_CONSTRAINTS = $(FIORD_ROOT)/constraints
FIORD_KIT ?= $(FIORD_ROOT)/build/kit
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Vt order: LVT gives flops and tie cells, and SLVT enters only through timing repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Liberty at the slow corner, from the restricted view once scripts/cell_list.tcl has written it
FIORD_LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
FIORD_STOCK_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(FIORD_LIB_GROUPS))))
fiord_kit_copy = $(firstword $(wildcard $(FIORD_KIT)/$(notdir $(1)) $(FIORD_KIT)/$(notdir $(1:.gz=))) $(1))
FIORD_CELL_LIBS = $(foreach lib,$(FIORD_STOCK_LIBS),$(call fiord_kit_copy,$(lib)))

# The same cells at the fast corner, for hold repair and the fast views
FIORD_STOCK_LIBS_FF = $(subst _SS_,_FF_,$(FIORD_STOCK_LIBS))
FIORD_CELL_LIBS_FF = $(foreach lib,$(FIORD_STOCK_LIBS_FF),$(call fiord_kit_copy,$(lib)))
# and at the typical corner, for the typical views that power analysis reads
FIORD_STOCK_LIBS_TT = $(subst _SS_,_TT_,$(FIORD_STOCK_LIBS))
FIORD_CELL_LIBS_TT = $(foreach lib,$(FIORD_STOCK_LIBS_TT),$(call fiord_kit_copy,$(lib)))

# Banned masters, as a dont-use list where the restricted view is not built yet
FIORD_BANNED = *x1p*_ASAP7* *xp*_ASAP7* \
               AO211* AO221* AO222* AO3* OA211* OA221* OA222* OA3* AOI211* AOI221* AOI3* OAI211* OAI3* \
               DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
FIORD_KIT_DONT_USE = $(wildcard $(FIORD_KIT)/dont_use.txt)
FIORD_DONT_USE = $(if $(FIORD_KIT_DONT_USE),$(shell cat $(FIORD_KIT_DONT_USE)),$(FIORD_BANNED))

# Keep flops off DFFHQx4, which has no scan twin, and keep scan flops and clock gates out of repair.
# The platform assigns DONT_USE_CELLS after this file, so only override reaches the flow.
override DONT_USE_CELLS = $(FIORD_DONT_USE) DFFHQx4* DFFLQx4* SDF* ICG*

# Adders come from the generic map, because the stock map instantiates HAxp5
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang

# Keep every array in flops: SRAMs come only through their wrapper, and slang's inferred memories
# with continuous writes are left unmapped by yosys
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_SCRIPT = $(FIORD_ROOT)/flow/scripts/synth.tcl

# Routing and estimates
export MIN_ROUTING_LAYER = M2

# Clock tree: clock wires estimated on M5, SRAM clock pins on the register tree, and timing
# repaired after the tree against the port budgets at the built tree's mean arrival (cts_post.tcl)
export PRE_CTS_TCL = $(FIORD_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FIORD_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold margin for the 4 to 6 ps that flat timing reads worse than the block alone, and for the fast views
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export FIORD_CTS_SETUP_MARGIN = 40
export SKIP_REPORT_METRICS ?= 1
