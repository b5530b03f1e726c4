# FP unit tests

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tests/fp
JOBS ?= 2
FMA_VECTORS ?= 1000000
RECIP_RANDOM ?= 1000000

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -CFLAGS -O2 -CFLAGS -ffp-contract=off

FMA_RTL := $(ROOT)/rtl/fiord_fma.sv $(ROOT)/rtl/fiord_fma_multiplier.sv $(ROOT)/rtl/fiord_fma_adder.sv \
           $(ROOT)/rtl/fiord_fma_normalizer.sv
RECIP_RTL := $(ROOT)/rtl/fiord_recip.sv $(ROOT)/rtl/fiord_fma_multiplier.sv

.PHONY: all fma recip recip-split clean

all: fma recip recip-split

# Build and run the FMA test
$(BUILD)/fma/fma_tb: $(FMA_RTL) fma_tb.sv fp_reference.cpp
	@echo "fp: building the FMA test"
	mkdir -p $(BUILD)/fma
	verilator $(VERILATOR_FLAGS) --top-module fma_tb --Mdir $(BUILD)/fma -o fma_tb \
	  $(FMA_RTL) fma_tb.sv $(CURDIR)/fp_reference.cpp

fma: $(BUILD)/fma/fma_tb
	@echo "fp: running the FMA test"
	$(BUILD)/fma/fma_tb +vectors=$(FMA_VECTORS)

# Build and run the reciprocal test
$(BUILD)/recip/recip_tb: $(RECIP_RTL) recip_tb.sv fp_reference.cpp
	@echo "fp: building the reciprocal test"
	mkdir -p $(BUILD)/recip
	verilator $(VERILATOR_FLAGS) --top-module recip_tb --Mdir $(BUILD)/recip -o recip_tb \
	  $(RECIP_RTL) recip_tb.sv $(CURDIR)/fp_reference.cpp

recip: $(BUILD)/recip/recip_tb
	@echo "fp: running the reciprocal test"
	$(BUILD)/recip/recip_tb +random=$(RECIP_RANDOM)

# The same test on the reciprocal with its second stage split (latency 7), as the Schur unit uses it
$(BUILD)/recip_split/recip_tb: $(RECIP_RTL) recip_tb.sv fp_reference.cpp
	@echo "fp: building the reciprocal test, second stage split"
	mkdir -p $(BUILD)/recip_split
	verilator $(VERILATOR_FLAGS) -GSPLIT_SECOND=1 --top-module recip_tb --Mdir $(BUILD)/recip_split -o recip_tb \
	  $(RECIP_RTL) recip_tb.sv $(CURDIR)/fp_reference.cpp

recip-split: $(BUILD)/recip_split/recip_tb
	@echo "fp: running the reciprocal test, second stage split"
	$(BUILD)/recip_split/recip_tb +random=$(RECIP_RANDOM)

clean:
	rm -rf $(BUILD)
