# Fiord-SLV build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD := build
THREADS ?= 6
# The flow's work area under build/orfs
VARIANT ?= main
# Sign-off runs share the bench runs over these cores; their figures do not depend on it
SIGNOFF_JOBS ?= 12
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp
export PYTHON_EXE ?= python3

# ORFS calls, one work area for both levels. Each runs its goals in order (-j 1), since under
# make -j the jobserver would otherwise run one call's steps side by side.
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
# The partition's flow runs alone but for the top's synthesis, and the top's beside the partition's
# sign-off run, so each level has a thread count of its own (both THREADS by default).
SUBNET_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
ORFS := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT)
SUBNET_ORFS := $(ORFS) NUM_CORES=$(SUBNET_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/fiord_subnet/config.mk
TOP_ORFS := $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/fiord_slv/config.mk
SUBNET_RESULTS := $(ORFS_WORK)/results/asap7/fiord_subnet/$(VARIANT)
SUBNET_REPORTS := $(ORFS_WORK)/reports/asap7/fiord_subnet/$(VARIANT)
TOP_RESULTS := $(ORFS_WORK)/results/asap7/fiord_slv/$(VARIANT)
TOP_REPORTS := $(ORFS_WORK)/reports/asap7/fiord_slv/$(VARIANT)
SUBNET_OUT := $(BUILD)/fiord_subnet
TOP_OUT := $(BUILD)/fiord_slv
OPENROAD := openroad -no_splash -threads $(THREADS) -exit

# Stage inputs, hashed by content
KIT_INPUTS := scripts/cell_list.tcl
FLOW_BASE := flow/asap7.mk
SYNTH_SCRIPTS := flow/scripts/synth.tcl
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_replace.tcl scan_stitch.tcl report_placed.tcl layout_image.tcl)
VIEW_SCRIPTS := $(addprefix flow/scripts/,write_views.tcl view_corrections.tcl)
ROUTE_SCRIPTS := $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl)
ECO_SCRIPTS := flow/scripts/eco.tcl
SUBNET_RTL := rtl/fiord_pkg.sv $(filter-out rtl/fiord_pkg.sv rtl/fiord_slv.sv,$(wildcard rtl/fiord_*.sv)) $(wildcard rtl/subnet_*.sv)
SUBNET_SDC := constraints/fiord_subnet.func.sdc constraints/fiord_subnet.flow.sdc
SUBNET_SYNTH_INPUTS = $(FLOW_BASE) $(SYNTH_SCRIPTS) flow/fiord_subnet/config.mk $(SUBNET_RTL) $(SUBNET_SDC) $(wildcard $(BUILD)/kit/*)
SUBNET_PLACE_INPUTS = $(FLOW_BASE) $(PLACE_SCRIPTS) $(wildcard flow/fiord_subnet/*) $(SUBNET_SDC) $(SUBNET_OUT)/synth/1_synth.v
SUBNET_ROUTE_INPUTS = $(FLOW_BASE) $(ROUTE_SCRIPTS) flow/fiord_subnet/config.mk $(SUBNET_SDC) $(BUILD)/stamps/place-subnet
SUBNET_ECO_INPUTS = $(FLOW_BASE) $(ECO_SCRIPTS) flow/fiord_subnet/config.mk $(SUBNET_SDC) $(BUILD)/stamps/route-subnet
SUBNET_VIEW_INPUTS = $(VIEW_SCRIPTS) $(SUBNET_SDC) $(BUILD)/stamps/eco-subnet
SUBNET_PLACED_VIEW_INPUTS = $(VIEW_SCRIPTS) $(SUBNET_SDC) $(BUILD)/stamps/place-subnet
# The partition enters top synthesis as a black box through its Liberty view, so neither its RTL nor
# its views are inputs of that stage
TOP_RTL := $(filter-out rtl/fiord_subnet.sv $(wildcard rtl/subnet_*.sv),$(wildcard rtl/*.sv))
TOP_SDC := constraints/fiord_slv.func.sdc constraints/fiord_slv.flow.sdc
TOP_SYNTH_INPUTS = $(FLOW_BASE) $(SYNTH_SCRIPTS) flow/fiord_slv/config.mk $(TOP_RTL) $(TOP_SDC) $(wildcard $(BUILD)/kit/*)
TOP_VIEWS = $(addprefix $(SUBNET_OUT)/views/,fiord_subnet.lef fiord_subnet_slow.lib fiord_subnet_fast.lib)
TOP_ROUTE_SCRIPTS := flow/fiord_slv/cts_pre.tcl flow/fiord_slv/cts_post.tcl flow/fiord_slv/partition_clock.tcl flow/fiord_slv/detail_route_pre.tcl \
                     flow/fiord_slv/global_route_pre.tcl flow/fiord_slv/clock_ndr.tcl flow/fiord_slv/gated_clock.tcl flow/fiord_slv/clock_spread.tcl \
                     flow/fiord_slv/clock_leaf.tcl flow/scripts/scan_order.tcl
TOP_ECO_SCRIPTS := flow/fiord_slv/route_eco.tcl flow/fiord_slv/timing_eco.tcl flow/fiord_slv/port_skew.tcl \
                   flow/fiord_slv/clock_slew_eco.tcl
TOP_PLACE_INPUTS = $(FLOW_BASE) $(PLACE_SCRIPTS) $(filter-out $(TOP_ROUTE_SCRIPTS) $(TOP_ECO_SCRIPTS),$(wildcard flow/fiord_slv/*)) $(TOP_SDC) \
                   $(TOP_OUT)/synth/1_synth.v $(TOP_VIEWS)
TOP_ROUTE_INPUTS = $(FLOW_BASE) $(ROUTE_SCRIPTS) $(TOP_ROUTE_SCRIPTS) flow/fiord_slv/config.mk $(TOP_SDC) $(BUILD)/stamps/place-top \
                   $(SUBNET_OUT)/final/6_final.gds

# Views of the partition, one corner a session (1: database, 2: SPEF or empty, 3: folder)
define views
	  for corner in slow fast typical; do \
	    $(SUBNET_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      FIORD_VIEW_ODB=$(CURDIR)/$(1) FIORD_VIEW_SPEF=$(if $(2),$(CURDIR)/$(2)) FIORD_VIEW_CORNER=$$corner \
	      FIORD_VIEW_SDC=$(CURDIR)/constraints/fiord_subnet.func.sdc FIORD_VIEW_OUT=$(CURDIR)/$(3) \
	      FIORD_VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) > $(3).$$corner.log 2>&1 \
	      || { tail -20 $(3).$$corner.log; exit 1; }; \
	    grep -E "^views:|^worst slack" $(3).$$corner.log; \
	    grep -q "^views: wrote" $(3).$$corner.log || { echo "views: $$corner view not written"; exit 1; }; \
	  done
endef
# Run a stage when the hash of its inputs differs from the last successful run
# (1: stage name, 2: input files, 3: command)
define stage
	@mkdir -p $(BUILD)/stamps
	@hash=$$(sha256sum $(sort $(2)) | sha256sum | cut -c1-64); \
	if [ -f $(BUILD)/stamps/$(1) ] && [ "$$(cat $(BUILD)/stamps/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(BUILD)/stamps/$(1); \
	  start=$$(date +%s); \
	  ( $(3) ); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/stamps/$(1); \
	fi
endef

.PHONY: kit synth-subnet place-subnet placed-views-subnet route-subnet eco-subnet views-subnet synth-top floorplan-top place-top route-top eco-top eco2-top eco3-top \
        audit check ci signoff own-checks clean

# Restricted cell view
kit:
	$(call stage,kit,$(KIT_INPUTS),tclsh scripts/cell_list.tcl --out $(BUILD)/kit --jobs $(THREADS))

# Partition synthesis
synth-subnet: kit
	$(call stage,synth-subnet,$(SUBNET_SYNTH_INPUTS),\
	  $(SUBNET_ORFS) clean_synth && \
	  $(SUBNET_ORFS) synth && \
	  mkdir -p $(SUBNET_OUT)/synth && \
	  cp $(SUBNET_RESULTS)/1_2_yosys.v $(SUBNET_OUT)/synth/1_synth.v && \
	  cp $(ORFS_WORK)/reports/asap7/fiord_subnet/$(VARIANT)/synth_stat.txt $(SUBNET_OUT)/synth/synth_stat.txt)

# Partition floorplan, scan and placement, then the placed timing report
place-subnet: synth-subnet
	$(call stage,place-subnet,$(SUBNET_PLACE_INPUTS),\
	  $(SUBNET_ORFS) clean_floorplan clean_place && \
	  $(SUBNET_ORFS) place && \
	  cp $(SUBNET_RESULTS)/3_place.odb $(SUBNET_OUT)/placed.odb && \
	  cp $(SUBNET_RESULTS)/3_place.sdc $(SUBNET_OUT)/placed.sdc && \
	  $(SUBNET_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report \
	    FIORD_REPORT=$(CURDIR)/$(SUBNET_OUT)/placed_report.txt FIORD_IMAGE=$(CURDIR)/$(SUBNET_OUT)/placed.png)

# Abstract and timing views of the placed partition, for the top's floorplan; a stage of its own,
# so that a change in the view scripts does not place the partition again
placed-views-subnet: place-subnet
	$(call stage,placed-views-subnet,$(SUBNET_PLACED_VIEW_INPUTS),\
	  $(call views,$(SUBNET_OUT)/placed.odb,,$(SUBNET_OUT)/placed_views))

# Partition clock tree, timing repair at both corners, routing and GDS; the routed database, its
# extraction and the router's report are kept for the ECO stage
route-subnet: place-subnet
	$(call stage,route-subnet,$(SUBNET_ROUTE_INPUTS),\
	  $(SUBNET_ORFS) clean_cts clean_route clean_finish && \
	  $(SUBNET_ORFS) do-cts do-route do-finish do-gds && \
	  mkdir -p $(SUBNET_OUT)/routed && \
	  cp $(SUBNET_RESULTS)/5_route.odb $(SUBNET_RESULTS)/5_route.sdc $(SUBNET_RESULTS)/6_final.spef \
	    $(SUBNET_REPORTS)/5_route_drc.rpt $(SUBNET_OUT)/routed/)

# ECO round on the extracted parasitics and the router's markers, from the kept routed database,
# then the finish stages and GDS again
eco-subnet: route-subnet
	$(call stage,eco-subnet,$(SUBNET_ECO_INPUTS),\
	  cp $(SUBNET_OUT)/routed/5_route.odb $(SUBNET_OUT)/routed/5_route.sdc $(SUBNET_RESULTS)/ && \
	  cp $(SUBNET_OUT)/routed/5_route_drc.rpt $(SUBNET_REPORTS)/ && \
	  $(SUBNET_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    FIORD_ECO_SPEF=$(CURDIR)/$(SUBNET_OUT)/routed/6_final.spef && \
	  $(SUBNET_ORFS) do-finish do-gds && \
	  mkdir -p $(SUBNET_OUT)/final && \
	  cp $(SUBNET_RESULTS)/6_final.odb $(SUBNET_RESULTS)/6_final.gds $(SUBNET_RESULTS)/6_final.v \
	    $(SUBNET_RESULTS)/6_final.sdc $(SUBNET_RESULTS)/6_final.spef $(SUBNET_OUT)/final/)

# Partition hand-off views from the routed database: LEF, and Liberty at each corner in a session of its own
views-subnet: eco-subnet
	$(call stage,views-subnet,$(SUBNET_VIEW_INPUTS),\
	  $(call views,$(SUBNET_OUT)/final/6_final.odb,$(SUBNET_OUT)/final/6_final.spef,$(SUBNET_OUT)/views))

# Top synthesis, with the partition as a black box. Yosys-slang gives the black box the partition's
# genvar as a parameter, which no netlist reader accepts, so the copy drops it. The flow reads the
# black box's ports from the partition's Liberty view, so synthesis waits for the placed partition's
# views (the routed one's where they exist); CI names its own views and empties SYNTH_TOP_VIEWS.
SYNTH_TOP_VIEWS ?= placed-views-subnet
synth-top: kit $(SYNTH_TOP_VIEWS)
	$(call stage,synth-top,$(TOP_SYNTH_INPUTS),\
	  $(TOP_ORFS) clean_synth && \
	  $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v && \
	  mkdir -p $(TOP_OUT)/synth && \
	  perl -0pe 's/\bfiord_subnet\s+#\((?:[^()]++|\([^()]*\))*\)/fiord_subnet/g' \
	    $(TOP_RESULTS)/1_2_yosys.v > $(TOP_OUT)/synth/1_synth.v && \
	  cp $(ORFS_WORK)/reports/asap7/fiord_slv/$(VARIANT)/synth_stat.txt $(TOP_OUT)/synth/synth_stat.txt)

# Partition database of the audit and the floorplan check, and the target that writes it;
# CI gives its global placement
CHECK_SUBNET_STAGE ?= place-subnet
CHECK_SUBNET_ODB ?= $(SUBNET_OUT)/placed.odb

# Floorplan and scan targets on the placed partition and on both levels' settings,
# then the bad settings case, which must fail
check: $(CHECK_SUBNET_STAGE)
	@echo "check: partition, $(CHECK_SUBNET_ODB)"
	CHECK_LEVEL=fiord_subnet CHECK_ODB=$(CHECK_SUBNET_ODB) CHECK_SETTINGS=flow/fiord_subnet/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check: top settings"
	CHECK_LEVEL=fiord_slv CHECK_SETTINGS=flow/fiord_slv/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check: bad settings case must fail"
	@if CHECK_LEVEL=fiord_subnet CHECK_ODB=$(CHECK_SUBNET_ODB) \
	    CHECK_SETTINGS=tests/cases/check_floorplan_bad.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(SUBNET_OUT)/check_bad_case.log 2>&1; then \
	  echo "check: bad settings case passed, so the check cannot fail"; exit 1; \
	else \
	  grep "FAIL" $(SUBNET_OUT)/check_bad_case.log; echo "check: bad settings case failed as it must"; \
	fi
	@echo "check: broken scan chains must fail the flush"
	@if SCAN_BUILD=$(BUILD)/tests/scan_case tests/scan/run.sh fiord_subnet tests/cases/scan_broken_subnet.v \
	    > $(BUILD)/scan_case.log 2>&1; then \
	  echo "check: the broken scan case passed, so the flush cannot fail"; exit 1; \
	else \
	  grep "scan: FAIL" $(BUILD)/scan_case.log; echo "check: broken scan case failed as it must"; \
	fi
	@echo "check: a hold miss across the partition boundary must fail flat timing"
	@if scripts/flat_timing.sh --top-netlist tests/cases/flat_hold_top.v --partition-netlist tests/cases/flat_hold_subnet.v \
	    --top-spef tests/cases/flat_hold_top.spef --partition-spef tests/cases/flat_hold_subnet.spef \
	    --func-sdc tests/cases/flat_hold.sdc --modes func --copies 1 --out $(BUILD)/flat_case > $(BUILD)/flat_case.log 2>&1; then \
	  echo "check: the hold case passed, so flat timing cannot fail"; exit 1; \
	else \
	  grep "flat: FAIL" $(BUILD)/flat_case.log; echo "check: hold case failed as it must"; \
	fi
	@echo "check: a corrected timing view must time the hold case's crossings no kinder than flat timing, and the uncorrected one kinder"
	VIEW_TEST_OUT=$(BUILD)/tests/views tests/views/run.sh

# Top floorplan through tap cells, with its picture, on the placed partition's views (for CI)
floorplan-top: placed-views-subnet synth-top
	$(TOP_ORFS) FIORD_SUBNET_VIEWS=$(CURDIR)/$(SUBNET_OUT)/placed_views clean_floorplan
	$(TOP_ORFS) FIORD_SUBNET_VIEWS=$(CURDIR)/$(SUBNET_OUT)/placed_views \
	  do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	cp $(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_OUT)/floorplan.odb
	echo 'read_db $(TOP_OUT)/floorplan.odb; source flow/scripts/layout_image.tcl' > $(TOP_OUT)/floorplan_image.tcl
	FIORD_IMAGE=$(CURDIR)/$(TOP_OUT)/floorplan.png $(OPENROAD) $(TOP_OUT)/floorplan_image.tcl

# Top floorplan, grid, scan and placement on the routed partition's views. The flow's database of
# the netlist is made again first, since floorplan-top makes it with the placed partition's abstract.
place-top: views-subnet synth-top
	$(call stage,place-top,$(TOP_PLACE_INPUTS),\
	  rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc && \
	  $(TOP_ORFS) clean_floorplan clean_place && \
	  $(TOP_ORFS) place && \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb && \
	  cp $(TOP_RESULTS)/3_place.sdc $(TOP_OUT)/placed.sdc && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report \
	    FIORD_REPORT=$(CURDIR)/$(TOP_OUT)/placed_report.txt FIORD_IMAGE=$(CURDIR)/$(TOP_OUT)/placed.png)

# Top clock tree, timing repair at both corners, routing and GDS with the partitions' GDS merged.
# The route stages run by the flow's do- targets, which follow this file's content hashes and not
# the flow's own file dates, so that regenerated partition views do not start the top's synthesis again.
route-top: place-top
	$(call stage,route-top,$(TOP_ROUTE_INPUTS),\
	  $(TOP_ORFS) clean_cts clean_route clean_finish && \
	  $(TOP_ORFS) do-cts do-route do-finish do-gds && \
	  mkdir -p $(TOP_OUT)/final $(TOP_OUT)/routed && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	    $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_OUT)/final/ && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/6_final.spef $(TOP_REPORTS)/5_route_drc.rpt $(TOP_OUT)/routed/)

# The scripted ECO on the top's routed database: the violations that the detailed route left are
# routed again (flow/fiord_slv/route_eco.tcl), then fill, final report and GDS follow again. With a
# clean route it keeps route-top's results. It starts from the routed database, extraction and router
# report that route-top keeps in build/fiord_slv/routed, so that it runs again from the same state
# (the router's report is there but empty after a clean route).
TOP_ECO_INPUTS = $(TOP_ECO_SCRIPTS) $(BUILD)/stamps/route-top
# The typical corner's Liberty for the clock-pin slew ECO: the restricted cells, the SRAM and the partition's view
TOP_TT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CURDIR)/$(BUILD)/kit/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
                INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                SEQ_$(vt)_TT_nldm_220123.lib)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
              $(CURDIR)/$(SUBNET_OUT)/views/fiord_subnet_typical.lib
eco-top: route-top
	$(call stage,eco-top,$(TOP_ECO_INPUTS),\
	  test -s $(TOP_OUT)/routed/5_2_route.odb -a -s $(TOP_OUT)/routed/6_final.spef -a -f $(TOP_OUT)/routed/5_route_drc.rpt && \
	  cp $(TOP_OUT)/routed/5_2_route.odb $(TOP_RESULTS)/ && cp $(TOP_OUT)/routed/5_route_drc.rpt $(TOP_REPORTS)/ && \
	  rm -f $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_REPORTS)/5_route_drc_drt.rpt && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	    FIORD_ECO_SPEF=$(CURDIR)/$(TOP_OUT)/routed/6_final.spef && \
	  cat $(TOP_RESULTS)/timing_eco.txt && \
	  TYPICAL_LIB_FILES="$(TOP_TT_LIBS)" \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/clock_slew_eco.tcl RUN_LOG_NAME_STEM=5_6_clock_slew_eco \
	    CORNERS=typical FIORD_ECO_SPEF=$(CURDIR)/$(TOP_OUT)/routed/6_final.spef && \
	  cat $(TOP_RESULTS)/clock_slew_eco.txt && \
	  if grep -q "^violations 0 before" $(TOP_RESULTS)/route_eco.txt && grep -q "^unchanged" $(TOP_RESULTS)/timing_eco.txt \
	      && grep -q "^unchanged" $(TOP_RESULTS)/clock_slew_eco.txt; then \
	    echo "eco-top: no router violation and no timing miss or slow clock pin: the routed results of route-top are kept"; \
	  else \
	    $(TOP_ORFS) clean_finish && rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && \
	    $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	    cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	      $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_OUT)/final/; \
	  fi && \
	  mkdir -p $(TOP_OUT)/eco && cp $(TOP_RESULTS)/5_2_route.odb $(TOP_OUT)/final/6_final.spef $(TOP_OUT)/eco/)

# A second round of the timing and clock-slew ECOs, on the flow's extraction of the first round's
# routed result, which eco-top keeps in build/fiord_slv/eco. The first round times its new and
# changed nets without extraction: in T32 and again in the clean run after b7b6252 it left four
# slew misses up to 490 ps at SS behind a BUFx2 that its repair_design had put 168 um from its load,
# which the placement's estimate of that wire had read under the limit. T32b's second round, on the
# routed extraction, mended them with four buffers. With no miss on that extraction the first
# round's results are kept.
TOP_ECO2_INPUTS = $(TOP_ECO_SCRIPTS) $(BUILD)/stamps/eco-top
eco2-top: eco-top
	$(call stage,eco2-top,$(TOP_ECO2_INPUTS),\
	  test -s $(TOP_OUT)/eco/5_2_route.odb -a -s $(TOP_OUT)/eco/6_final.spef && \
	  cp $(TOP_OUT)/eco/5_2_route.odb $(TOP_RESULTS)/ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/timing_eco.tcl RUN_LOG_NAME_STEM=5_7_timing_eco2 \
	    FIORD_ECO_SPEF=$(CURDIR)/$(TOP_OUT)/eco/6_final.spef && \
	  cat $(TOP_RESULTS)/timing_eco.txt && \
	  TYPICAL_LIB_FILES="$(TOP_TT_LIBS)" \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/clock_slew_eco.tcl RUN_LOG_NAME_STEM=5_8_clock_slew_eco2 \
	    CORNERS=typical FIORD_ECO_SPEF=$(CURDIR)/$(TOP_OUT)/eco/6_final.spef && \
	  cat $(TOP_RESULTS)/clock_slew_eco.txt && \
	  if grep -q "^unchanged" $(TOP_RESULTS)/timing_eco.txt && grep -q "^unchanged" $(TOP_RESULTS)/clock_slew_eco.txt; then \
	    echo "eco2-top: no timing miss or slow clock pin on the first round's extraction: its results are kept"; \
	  else \
	    $(TOP_ORFS) clean_finish && rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && \
	    $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	    cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	      $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_OUT)/final/; \
	  fi && \
	  mkdir -p $(TOP_OUT)/eco2 && cp $(TOP_RESULTS)/5_2_route.odb $(TOP_OUT)/eco2/)

# A third round of the timing ECO, on the sign-off command's own extraction of the second round's
# result (its netlist and parasitics alone, as layout-top makes them, into a folder of its own), so
# that the last round is judged on the parasitics that sign-off reads. In C2 the second round left
# u_schur/u_store/_14206_/Y (NAND2x1p5, SLVT) at 23.73 fF at FF, over its limit of 23.04 fF, and the
# sign-off run failed on it: the ECO had counted its misses with sta::max_capacitance_violation_count,
# which gave 0 for that pin (timing_eco.tcl now counts the pins that report_check_types lists). The
# sign-off command extracts one set of RC for the slow and fast corners, so its SS.spef serves both.
# With no miss on that extraction the second round's results are kept.
TOP_ECO3_INPUTS = $(TOP_ECO_SCRIPTS) signoff/fiord_slv.toml $(BUILD)/stamps/eco2-top
TOP_ECO3_LAYOUT := $(BUILD)/signoff-eco3/fiord_slv
eco3-top: eco2-top
	$(call stage,eco3-top,$(TOP_ECO3_INPUTS),\
	  test -s $(TOP_OUT)/eco2/5_2_route.odb && \
	  signoff run signoff/fiord_slv.toml --only parasitics -j 2 --out $(TOP_ECO3_LAYOUT) && \
	  test -s $(TOP_ECO3_LAYOUT)/parasitics/SS.spef && cmp $(TOP_ECO3_LAYOUT)/parasitics/SS.spef $(TOP_ECO3_LAYOUT)/parasitics/FF.spef && \
	  cp $(TOP_OUT)/eco2/5_2_route.odb $(TOP_RESULTS)/ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fiord_slv/timing_eco.tcl RUN_LOG_NAME_STEM=5_9_timing_eco3 \
	    FIORD_ECO_SPEF=$(CURDIR)/$(TOP_ECO3_LAYOUT)/parasitics/SS.spef && \
	  cat $(TOP_RESULTS)/timing_eco.txt && \
	  if grep -q "^unchanged" $(TOP_RESULTS)/timing_eco.txt; then \
	    echo "eco3-top: no timing miss on the sign-off command's extraction: the second round's results are kept"; \
	  else \
	    $(TOP_ORFS) clean_finish && rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && \
	    $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	    cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	      $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_OUT)/final/; \
	  fi)

# Cell-list audit of every netlist and database the flow has written
audit: $(CHECK_SUBNET_STAGE) synth-top
	tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_subnet $(SUBNET_OUT)/synth/1_synth.v
	tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit $(CHECK_SUBNET_ODB)
	tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_slv $(TOP_OUT)/synth/1_synth.v

# CI's flow work area and results, apart from the main ones and their stamps
CI_VARIANT := ci
CI_OUT := $(SUBNET_OUT)/ci

# Partition floorplan and global placement from its synthesized netlist, then views of that placement
# for the top's early run. The private values hold only in this recipe, so the partition's synthesis
# stays in the main work area.
.PHONY: ci-place-subnet
ci-place-subnet: private SUBNET_ORFS := $(SUBNET_ORFS) FLOW_VARIANT=$(CI_VARIANT)
ci-place-subnet: private SUBNET_RESULTS := $(ORFS_WORK)/results/asap7/fiord_subnet/$(CI_VARIANT)
ci-place-subnet: synth-subnet
	@echo "ci-place-subnet: floorplan and global placement in $(SUBNET_RESULTS)"
	@start=$$(date +%s); \
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) && \
	$(SUBNET_ORFS) clean_synth clean_floorplan clean_place && \
	mkdir -p $(SUBNET_RESULTS) && \
	cp $(SUBNET_OUT)/synth/1_synth.v $(SUBNET_RESULTS)/1_2_yosys.v && \
	cp constraints/fiord_subnet.flow.sdc $(SUBNET_RESULTS)/1_2_yosys.sdc && \
	$(SUBNET_ORFS) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	cp $(SUBNET_RESULTS)/3_3_place_gp.odb $(CI_OUT)/global_placed.odb && \
	echo "ci-place-subnet: global placement done in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call views,$(CI_OUT)/global_placed.odb,,$(CI_OUT)/views); \
	echo "ci-place-subnet: views done in $$(( $$(date +%s) - start )) s"

# Continuous integration: the function checks of both levels side by side with the partition's flow
# through global placement; then the early sign-off runs, the macro and supply check, the audit and
# the floorplan check on that placement. The function checks share the cores with the flow.
CI_JOBS ?= 5
CI_THREADS ?= 4
CI_EARLY := $(BUILD)/signoff/early
.PHONY: ci-function-top ci-function-subnet ci-flow
ci-function-top:
	signoff run signoff/fiord_slv.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS)

ci-function-subnet:
	signoff run signoff/fiord_subnet.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS)

ci-flow:
	$(MAKE) --no-print-directory ci-place-subnet THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory synth-top THREADS=$(CI_THREADS) FIORD_SUBNET_VIEWS=$(CURDIR)/$(CI_OUT)/views SYNTH_TOP_VIEWS=

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -j 3 ci-function-top ci-function-subnet ci-flow; \
	echo "ci: function checks and flow done in $$(( $$(date +%s) - start )) s"
	signoff run signoff/fiord_subnet.toml --early $(CI_OUT)/global_placed.odb -j $(SIGNOFF_JOBS) --out $(CI_EARLY)/fiord_subnet
	@echo "ci: macros and supplies"
	CHECK_ODB=$(CI_OUT)/global_placed.odb $(OPENROAD) scripts/check_macros_supplies.tcl
	@echo "ci: illegal macros and cut supplies must fail"
	CASE_ODB=$(CI_OUT)/global_placed.odb CASE_OUT=$(CI_OUT)/macro_supply_bad.odb \
	  $(OPENROAD) tests/cases/macro_supply_bad.tcl > $(CI_OUT)/macro_supply_case.log 2>&1 \
	  || { tail -20 $(CI_OUT)/macro_supply_case.log; exit 1; }
	@if CHECK_ODB=$(CI_OUT)/macro_supply_bad.odb $(OPENROAD) scripts/check_macros_supplies.tcl \
	    >> $(CI_OUT)/macro_supply_case.log 2>&1; then \
	  echo "ci: the bad macro and supply case passed, so the check cannot fail"; exit 1; \
	fi; \
	grep "^FAIL" $(CI_OUT)/macro_supply_case.log || true; \
	for item in "macro .*outside the die" "macro .*not fixed" "macro overlaps" "supply pins" "supply VDD grid" "supply VSS pins"; do \
	  grep -Eq "^FAIL $$item" $(CI_OUT)/macro_supply_case.log \
	    || { echo "ci: the bad case did not fail on '$$item'"; exit 1; }; \
	done; \
	echo "ci: bad macro and supply case failed as it must"
	signoff run signoff/fiord_slv.toml --early $(TOP_OUT)/synth/1_synth.v -D subnet_views=ci/views -j $(SIGNOFF_JOBS) \
	  --out $(CI_EARLY)/fiord_slv
	$(MAKE) --no-print-directory audit check CHECK_SUBNET_STAGE= SYNTH_TOP_VIEWS= CHECK_SUBNET_ODB=$(CI_OUT)/global_placed.odb
	$(MAKE) --no-print-directory cross-test

# Register crossing bench on the RTL, then on halves that must fail (1: name, 2: run.sh options,
# 3: checks that the log must show failing)
define cross_case
	@echo "cross-test: the $(1) case must fail"
	@if CROSS_BUILD=$(CURDIR)/$(BUILD)/tests/cross_$(1) tests/cross/run.sh $(2) > $(BUILD)/cross_$(1).log 2>&1; then \
	  echo "cross-test: the $(1) case passed, so the bench cannot fail"; exit 1; \
	fi; \
	for check in $(3); do \
	  grep -q "^cross: ERROR \[$$check\]" $(BUILD)/cross_$(1).log \
	    || { tail -5 $(BUILD)/cross_$(1).log; echo "cross-test: the $(1) case did not fail on $$check"; exit 1; }; \
	done; \
	grep -E "^cross: (check .* failed|[0-9]+ of [0-9]+ seeds failed)" $(BUILD)/cross_$(1).log | tail -3; \
	echo "cross-test: the $(1) case failed as it must"
endef

# The cases: an APB half that reads the reset state unsynchronized (the aborted write is carried out
# after the core reset and the next access hangs); one that compares the acknowledge's tag
# unsynchronized; a core half that clears its result on a core reset (a read ends without
# apb_pslverr and returns 0); and the last two together
.PHONY: cross-test
cross-test:
	CROSS_BUILD=$(CURDIR)/$(BUILD)/tests/cross tests/cross/run.sh
	$(call cross_case,unsynchronized,--apb-half tests/cases/cross_apb_unsynchronized.sv,core-write next-access)
	$(call cross_case,unsynchronized_tag,--apb-half tests/cases/cross_apb_unsynchronized_tag.sv,tag-stable)
	$(call cross_case,result_reset,--core-half tests/cases/cross_core_result_reset.sv,read-kept)
	$(call cross_case,tag_and_result,--apb-half tests/cases/cross_apb_unsynchronized_tag.sv --core-half tests/cases/cross_core_result_reset.sv,read-kept tag-stable)

# Full sign-off: both levels to GDS, the sign-off command on each level, the project's own checks and
# the hand-off views. The partition's sign-off and own checks run beside the top's flow; every step
# runs, records its verdict under build/verdicts, and the target fails if any of them failed or did
# not run.
SUBNET_SIGNOFF := $(BUILD)/signoff/fiord_subnet
TOP_SIGNOFF := $(BUILD)/signoff/fiord_slv
SUBNET_SIGNOFF_JOBS ?= 4
VERDICTS := $(BUILD)/verdicts
SIGNOFF_ITEMS := signoff-subnet xsim-rtl scan-subnet audit-subnet floorplan-subnet handoff-subnet \
                 signoff-top flat-timing xsim-gate scan-top audit-top floorplan-top bump-sources clock-pin-slew handoff-top
HANDOFF_THREADS ?= 2
SIGNOFF_MAKE_JOBS ?= 4

# Run a check, record PASS or FAIL with its time, and go on (1: item, 2: command)
define verdict
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/$(1); \
	echo "$(1): running"; \
	start=$$(date +%s); \
	if ( $(2) ); then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$(( $$(date +%s) - start )) s" > $(VERDICTS)/$(1); \
	echo "$(1): $$(cat $(VERDICTS)/$(1))"
endef

.PHONY: signoff-subnet own-checks-subnet signoff-top own-checks-top handoff-subnet handoff-top handoff layout-top \
        flat-timing xsim-gate scan-top audit-top check-floorplan-top bump-sources clock-pin-slew
signoff-subnet: views-subnet
	$(call verdict,signoff-subnet,signoff run signoff/fiord_subnet.toml -j $(SUBNET_SIGNOFF_JOBS))

own-checks-subnet: signoff-subnet
	$(call verdict,xsim-rtl,tests/xsim/run.sh rtl)
	$(call verdict,scan-subnet,tests/scan/run.sh fiord_subnet $(SUBNET_SIGNOFF)/layout/final.v)
	$(call verdict,audit-subnet,\
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_subnet $(SUBNET_OUT)/synth/1_synth.v && \
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_subnet $(SUBNET_OUT)/final/6_final.v && \
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit $(SUBNET_OUT)/final/6_final.odb)
	$(call verdict,floorplan-subnet,\
	  CHECK_LEVEL=fiord_subnet CHECK_ODB=$(SUBNET_OUT)/final/6_final.odb CHECK_SETTINGS=flow/fiord_subnet/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl)

signoff-top: eco3-top signoff-subnet
	$(call verdict,signoff-top,signoff run signoff/fiord_slv.toml -j $(SIGNOFF_JOBS))

# The top's exported netlist and extraction from the sign-off command alone, so that the own checks
# run beside the whole sign-off run, whose DRC takes most of its hour; it exports and extracts the
# same database again
TOP_LAYOUT := $(BUILD)/signoff-layout/fiord_slv
layout-top: eco3-top
	signoff run signoff/fiord_slv.toml --only parasitics -j 2 --out $(TOP_LAYOUT)
	test -s $(TOP_LAYOUT)/layout/final.v && test -s $(TOP_LAYOUT)/parasitics/SS.spef && test -s $(TOP_LAYOUT)/parasitics/FF.spef

# The top's own checks, each a target of its own so that make -j runs them side by side
FLAT_JOBS ?= 2
flat-timing: layout-top signoff-subnet
	$(call verdict,flat-timing,scripts/flat_timing.sh --top $(TOP_LAYOUT) --jobs $(FLAT_JOBS))

xsim-gate: layout-top signoff-subnet
	$(call verdict,xsim-gate,tests/xsim/run.sh gate $(TOP_LAYOUT)/layout/final.v $(SUBNET_SIGNOFF)/layout/final.v)

# Under make signoff the scan flush waits for flat timing: beside the top's sign-off run (up to
# 14 GB) and a flat-timing run (13 GB), the flush's two Icarus compilations (8.8 GB each) ran the
# machine out of memory in the clean run, and the kernel stopped one
SCAN_TOP_AFTER ?=
scan-top: layout-top signoff-subnet | $(SCAN_TOP_AFTER)
	$(call verdict,scan-top,tests/scan/run.sh fiord_slv $(TOP_LAYOUT)/layout/final.v $(SUBNET_SIGNOFF)/layout/final.v)

audit-top: eco3-top synth-top
	$(call verdict,audit-top,\
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_slv $(TOP_OUT)/synth/1_synth.v && \
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit --top fiord_slv $(TOP_OUT)/final/6_final.v && \
	  tclsh scripts/audit_cells.tcl --kit $(BUILD)/kit $(TOP_OUT)/final/6_final.odb)

check-floorplan-top: eco3-top
	$(call verdict,floorplan-top,\
	  CHECK_LEVEL=fiord_slv CHECK_ODB=$(TOP_OUT)/final/6_final.odb CHECK_SETTINGS=flow/fiord_slv/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl)

bump-sources: eco3-top
	$(call verdict,bump-sources,\
	  SOURCES_ODB=$(TOP_OUT)/final/6_final.odb SOURCES_OUT=$(BUILD)/fiord_slv.power.toml \
	    $(OPENROAD) scripts/power_sources.tcl && \
	  cmp $(BUILD)/fiord_slv.power.toml signoff/fiord_slv.power.toml)

# Clock slew at the partitions' clock pins against the budget that their timing views are corrected
# for, at slow, typical and fast; then a budget below the delivered slew, which must fail
clock-pin-slew: layout-top
	$(call verdict,clock-pin-slew,\
	  scripts/clock_pin_slew.sh --top $(TOP_LAYOUT) --views $(SUBNET_OUT)/views --out $(BUILD)/clock_pin_slew && \
	  if scripts/clock_pin_slew.sh --top $(TOP_LAYOUT) --views $(SUBNET_OUT)/views --corners slow \
	      --budgets tests/cases/clock_slew_budget_low.tcl --out $(BUILD)/clock_pin_slew_case \
	      > $(BUILD)/clock_pin_slew_case.log 2>&1; then \
	    echo "clock-pin-slew: the low budget case passed so the check cannot fail"; false; \
	  else \
	    grep "^clock-pin slew: FAIL slow" $(BUILD)/clock_pin_slew_case.log && echo "clock-pin-slew: low budget case failed as it must"; \
	  fi)

own-checks-top: flat-timing xsim-gate scan-top audit-top check-floorplan-top bump-sources clock-pin-slew

# The project's own checks alone, on the sign-off runs already made
own-checks: own-checks-subnet own-checks-top

# Hand-off views of each level from its final database, into build/handoff
handoff-subnet: eco-subnet
	$(call verdict,handoff-subnet,THREADS=$(HANDOFF_THREADS) VARIANT=$(VARIANT) scripts/handoff.sh fiord_subnet)

handoff-top: eco3-top
	$(call verdict,handoff-top,THREADS=$(HANDOFF_THREADS) VARIANT=$(VARIANT) scripts/handoff.sh fiord_slv)

handoff: handoff-subnet handoff-top

signoff:
	@rm -rf $(VERDICTS); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) SCAN_TOP_AFTER=flat-timing \
	  own-checks-subnet handoff-subnet signoff-top own-checks-top handoff-top \
	  || true; \
	status=0; \
	echo "signoff: verdicts after $$(( $$(date +%s) - start )) s"; \
	for item in $(SIGNOFF_ITEMS); do \
	  if [ -f $(VERDICTS)/$$item ]; then echo "  $$item: $$(cat $(VERDICTS)/$$item)"; \
	  else echo "  $$item: FAIL (did not run)"; status=1; fi; \
	  grep -q "^PASS" $(VERDICTS)/$$item 2>/dev/null || status=1; \
	done; \
	echo "signoff: $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

clean:
	rm -rf $(ORFS_WORK) $(SUBNET_OUT) $(TOP_OUT) $(BUILD)/kit $(BUILD)/stamps $(BUILD)/handoff $(VERDICTS) \
	  $(BUILD)/signoff-layout
