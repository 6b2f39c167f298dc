TOP := saury_ttd
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.PHONY: all synth floorplan place route final views layout-checks handoff picture signoff early check-floorplan \
    check-floorplan-test region-report equivalence ci ci-signoff ci-flow versions clean-flow
all: handoff scan-sim xcheck

# SOURCES
# Packages first, then every other RTL file. Simulation models under tb/ never reach synthesis.
RTL ?= rtl/saury_pkg.sv rtl/gen/farrow_coef_pkg.sv rtl/gen/channelizer_coef_pkg.sv \
    $(filter-out rtl/saury_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := sdc/saury_ttd_flow.sdc sdc/saury_ttd_func.sdc
CLOCKS := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a date moves. Each .hash file is rewritten
# only if the hash differs, so make compares dates of content.
STAMPS := build/flow/stamps
define hash_rule
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
$(eval $(call hash_rule,synth,$(RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_EFFORT)))

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TOP),$(RTL),sdc/saury_ttd_flow.sdc,$(SYNTH_DIR),$(THREADS))
	grep -E "FLOW-040|cells|registers|area" $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/synth.log | head -8

# LAYOUT
# The layout flow reads flow/config.mk. Its results stay under build/pnr, one database for each step.
PNR_WORK := $(CURDIR)/build/pnr
RESULTS := $(PNR_WORK)/results/asap7/$(TOP)/base
LOGS := $(PNR_WORK)/logs/asap7/$(TOP)/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(PNR_WORK) NUM_CORES=$(THREADS)
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/config.mk flow/rc.tcl flow/floorplan.tcl flow/pins.tcl \
    flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
$(eval $(call hash_rule,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(THREADS)))
$(eval $(call hash_rule,place,$(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/config.mk flow/rc.tcl,$(PNR_VERSION) $(THREADS)))

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash
	rm -rf $(PNR_WORK)
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
	    ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$@
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.def

# Setup repair after detailed placement is part of the stage: the placed database is the repaired one,
# and the clock tree starts from it.
place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(STAMPS)/place.hash
	$(FLOW) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_place_checks \
	    OR_ARGS="$(PNR_STRICT_ARGS)" STRICT_HOOK=$(PNR_STRICT_HOOK) CHECK_DB=$(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report \
	    REPORT_DB=$(RESULTS)/3_place.odb > /dev/null
	grep -E "^(cells|setup|hold)" $(LOGS)/3_place_report.log
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	    ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@
$(RESULTS)/3_place.odb: $(RESULTS)/3_place.def

# CLOCK TREE, ROUTING AND FINISH
# The clock trees, repair, routing, fill and GDS of the main run, then the scripted ECO on its routed
# database, whose variant is the design that is signed off and handed over.
BACKEND_INPUTS := $(RESULTS)/3_place.odb flow/backend.mk flow/cts.tcl flow/post_cts.tcl flow/global_route.tcl \
    flow/detail_route.tcl flow/rc.tcl
$(eval $(call hash_rule,route,$(BACKEND_INPUTS),$(PNR_VERSION) $(THREADS)))
$(eval $(call hash_rule,eco,$(RESULTS)/6_final.odb flow/eco.tcl flow/backend.mk,$(PNR_VERSION) $(THREADS)))
ECO_RESULTS := $(PNR_WORK)/results/asap7/$(TOP)/eco

route: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/route.hash
	$(FLOW) do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-finish do-gds

final: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco.hash
	$(FLOW) eco
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$@

# HAND-OFF VIEWS AND LAYOUT CHECKS
views: $(ECO_RESULTS)/6_final.def
	$(FLOW) views

layout-checks: views region-report
	$(FLOW) clock_report lane_skew slvt_share

# HAND-OFF
# GDS, abstract, timing models and parasitics for each corner, netlist, the constraints of both modes
# written flat, the pin order and the lane capture skew report, in one folder for the top-level owner.
HANDOFF := build/handoff/$(TOP)
VIEWS := build/backend/views
handoff: layout-checks
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(HANDOFF)/
	cp $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(HANDOFF)/
	for mode in func shift; do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_$$mode \
	        SDC_DESIGN=$(ECO_RESULTS)/6_final.odb SDC_IN=$(CURDIR)/sdc/$(TOP)_$$mode.sdc \
	        SDC_OUT=$(CURDIR)/$(HANDOFF)/$(TOP)_$$mode.sdc > /dev/null || exit 1; \
	done
	cp flow/pin_order.txt $(HANDOFF)/$(TOP)_pin_order.txt
	cp build/backend/checks/lane_skew.rpt $(HANDOFF)/$(TOP)_lane_capture_skew.rpt
	ls $(HANDOFF)

# LAYOUT PICTURE
# doc/layout.png is committed; this draws it again from the final DEF.
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture: $(ECO_RESULTS)/6_final.def
	python3 scripts/layout_image.py $< doc/layout.png 720 \
	    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

# SIGN-OFF
# Everything from a clean checkout to GDS, the sign-off command and the project's own checks.
signoff: handoff scan-sim xcheck
	signoff run signoff/$(TOP).toml

# CHECKS
# Sign-off's early run holds the placed design's constraints and taps to the limits in every mode.
early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $<

# The floorplan and scan targets: utilization, keep-outs, pin sides and order, macros, chains, layers.
check-floorplan: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_outline \
	    CHECK_DB=$(RESULTS)/2_1_floorplan.odb CHECK_STAGE=floorplan
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DB=$(RESULTS)/3_place.odb

# Density of each region and of the tracking section on the routed database, and the global route's
# congestion table; a second call with a tightened limit must fail.
region-report: $(RESULTS)/6_final.odb
	mkdir -p build/flow/tests
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=region_density \
	    CHECK_DB=$(RESULTS)/6_final.odb GRT_LOG=$(LOGS)/5_1_grt.log
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=region_density_bad \
	    CHECK_DB=$(RESULTS)/6_final.odb GRT_LOG=$(LOGS)/5_1_grt.log DENSITY_LIMIT=0.30 \
	    > build/flow/tests/region_density_bad.log 2>&1; then \
	    echo "region-report passed every zone at a 30% limit"; exit 1; fi
	grep "REGION DENSITY FAIL" build/flow/tests/region_density_bad.log

# A placed DEF with one south pin moved north, and a placed database with one lane 0 flop in the column of
# lane 1, must fail the check.
check-floorplan-test: $(RESULTS)/3_place.def
	mkdir -p build/flow/tests
	tclsh tests/cases/pin_moved_north.tcl $< build/flow/tests/pin_moved_north.def
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_DEF=$(CURDIR)/build/flow/tests/pin_moved_north.def > build/flow/tests/pin_moved_north.log 2>&1; then \
	    echo "check-floorplan passed a DEF with a south pin on the north edge"; exit 1; fi
	grep "FAIL: south edge holds 93 pins" build/flow/tests/pin_moved_north.log
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/lane_flop_moved.tcl RUN_LOG_NAME_STEM=lane_flop_moved \
	    CHECK_SOURCE=$(RESULTS)/3_place.odb CHECK_TARGET=$(CURDIR)/build/flow/tests/lane_flop_moved.odb > /dev/null
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_flop \
	    CHECK_DB=$(CURDIR)/build/flow/tests/lane_flop_moved.odb > build/flow/tests/lane_flop_moved.log 2>&1; then \
	    echo "check-floorplan passed a lane 0 flop in the column of lane 1"; exit 1; fi
	grep "FAIL: 1 cells of lane0 stand outside its region" build/flow/tests/lane_flop_moved.log

# The placed netlist, scan included, against the RTL.
EQUIV_DIR := build/equivalence
equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	    NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$(CURDIR)/$(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/netlist.log
	$(call equivalence,$(TOP),$(RTL),$(EQUIV_DIR),$(CLOCKS),$(THREADS),$(SYNTH_DIR)/stages)

# CONTINUOUS INTEGRATION
ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6

ci-flow: versions place equivalence early check-floorplan check-floorplan-test

versions:
	@$(tool_versions)

clean-flow:
	rm -rf build/synth build/pnr build/equivalence build/flow/stamps build/flow/tests

# PROJECT CHECKS ON NETLISTS
include scripts/checks.mk
include tb/Makefile.inc
