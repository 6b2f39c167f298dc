TOP := saury_ttd
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# SPEED GRADE
# GRADE=1250 builds the 1.25 GHz grade of release 1.4's function with the same scripts, in a build folder and
# under database names of its own: the patched RTL, the grade's periods in the constraints' environment and
# SLVT cells loaded for the flow's swaps. The default is the 1.125 GHz grade of releases 1.3 and 1.4.
GRADE ?= 1125
GRADE_1125_PERIODS := core_clk=888.889 rx_clk=1777.778 ring_clk=4000
GRADE_1250_PERIODS := core_clk=800 rx_clk=1600 ring_clk=4000
grade_period = $(patsubst $(1)=%,%,$(filter $(1)=%,$(GRADE_$(2)_PERIODS)))
ifeq ($(GRADE),1125)
BUILD := build
NICKNAME := $(TOP)
GRADE_TAG :=
else ifeq ($(GRADE),1250)
BUILD := build/grade1250
NICKNAME := $(TOP)_1250
GRADE_TAG := grade $(GRADE) $(foreach clock,core_clk rx_clk ring_clk,$(call grade_period,$(clock),1250))
else
$(error GRADE is 1125 or 1250, not $(GRADE))
endif

# OUTLINE
# OUTLINE=compact lays the 1.25 GHz grade's synthesized netlist, release 1.7's, out again in release 2.2's
# smaller outline with the same scripts (flow/config.mk holds its settings), in a build folder and under
# database names of its own. It reads the grade's netlist and never synthesizes one of its own. With OUTLINE
# unset, no stage's inputs change.
OUTLINE ?=
ifeq ($(OUTLINE),compact)
ifneq ($(GRADE),1250)
$(error OUTLINE=compact lays out the 1.25 GHz grade's netlist: give GRADE=1250, not $(GRADE))
endif
BUILD := build/compact
NICKNAME := $(TOP)_compact
else ifneq ($(OUTLINE),)
$(error OUTLINE is compact or unset, not $(OUTLINE))
endif

# CLOCK RATE
# RATE sets the periods that every timing step reads, apart from the build folder. RATE=1125 on the
# 1.25 GHz layout's build (GRADE=1250) writes and checks its views at 1.125 GHz in a folder of its own.
# The layout's stages run at their build's own rate alone, and stop rather than rebuild at another.
RATE ?= $(GRADE)
ifeq ($(filter 1125 1250,$(RATE)),)
$(error RATE is 1125 or 1250, not $(RATE))
endif
export CORE_CLK_PERIOD := $(call grade_period,core_clk,$(RATE))
export RX_CLK_PERIOD := $(call grade_period,rx_clk,$(RATE))
export RING_CLK_PERIOD := $(call grade_period,ring_clk,$(RATE))
ifeq ($(RATE),$(GRADE))
RATE_BUILD := $(BUILD)
else
RATE_BUILD := $(BUILD)/rate$(RATE)
endif
rate_guard = $(if $(filter-out $(GRADE),$(RATE)),$(error RATE=$(RATE) differs from GRADE=$(GRADE): the layout is built at its grade's rate))

.PHONY: all synth floorplan place route final views layout-checks frozen-folder layout-handoff rate-handoff picture signoff early check-floorplan \
    check-floorplan-test region-report equivalence equivalence-routed ci ci-signoff ci-flow ci-delivered model-test versions clean-flow
# Release 1.3's layout with its checks, then the metal-only change of release 1.4 on it with its own.
BASE_CHECKS := frozen-folder scan-sim xcheck check-release-outline pin-trace ram-access equivalence-routed
all: $(BASE_CHECKS) change-checks grade-checks compact-checks

# SOURCES
# Packages first, then every other RTL file. Simulation models under tb/ never reach synthesis.
# The grade takes the copy of the RTL with release 1.4's patch and the zero-vector mend, which make mend-src
# writes.
BASE_RTL := rtl/saury_pkg.sv rtl/gen/farrow_coef_pkg.sv rtl/gen/channelizer_coef_pkg.sv \
    $(filter-out rtl/saury_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),1125)
RTL ?= $(BASE_RTL)
else
RTL ?= $(addprefix build/mend/src/,$(BASE_RTL))
endif
FLOW_SDC := sdc/saury_ttd_flow.sdc sdc/saury_ttd_func.sdc
CLOCKS := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a date moves. Each .hash file is rewritten
# only if the hash differs, so make compares dates of content. Paths are hashed relative to the checkout,
# so a build folder taken to another checkout keeps its stages.
STAMPS := $(BUILD)/flow/stamps
define hash_rule
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(2)); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
$(eval $(call hash_rule,synth,$(RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_EFFORT)$(if $(GRADE_TAG), $(GRADE_TAG))))

ifeq ($(OUTLINE),)
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	$(rate_guard)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TOP),$(RTL),sdc/saury_ttd_flow.sdc,$(SYNTH_DIR),$(THREADS))
	grep -E "FLOW-040|cells|registers|area" $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/synth.log | head -8
else
# Another outline takes the grade's netlist, which the grade's own call brings up to date.
SYNTH_DIR := build/grade1250/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
synth: $(NETLIST)
$(NETLIST): FORCE
	$(MAKE) --no-print-directory GRADE=1250 OUTLINE= RATE=1250 THREADS=$(THREADS) synth
endif

# LAYOUT
# The layout flow reads flow/config.mk. Its results stay under build/pnr, one database for each step.
PNR_WORK := $(CURDIR)/$(BUILD)/pnr
RESULTS := $(PNR_WORK)/results/asap7/$(NICKNAME)/base
LOGS := $(PNR_WORK)/logs/asap7/$(NICKNAME)/base
VIEWS := $(RATE_BUILD)/backend/views
LAYOUT_CHECKS := $(RATE_BUILD)/backend/checks
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(PNR_WORK) NUM_CORES=$(THREADS) GRADE=$(GRADE) DESIGN_NICKNAME=$(NICKNAME) GRADE_BUILD=$(CURDIR)/$(BUILD) \
    VIEWS_DIR=$(CURDIR)/$(VIEWS) CHECKS_DIR=$(CURDIR)/$(LAYOUT_CHECKS) OUTLINE=$(OUTLINE) SYNTH_NETLIST=$(CURDIR)/$(NETLIST)
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/config.mk flow/rc.tcl flow/floorplan.tcl flow/pins.tcl \
    flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
$(eval $(call hash_rule,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(THREADS)$(if $(GRADE_TAG), $(GRADE_TAG))$(if $(OUTLINE), outline $(OUTLINE))))
$(eval $(call hash_rule,place,$(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl \
    flow/config.mk flow/rc.tcl flow/dont_use.tcl flow/place_slvt.tcl flow/vt_swap.tcl,$(PNR_VERSION) $(THREADS)))

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash
	$(rate_guard)
	rm -rf $(PNR_WORK) $(STAMPS)/place.hash $(STAMPS)/route.hash $(STAMPS)/eco.hash
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
	    ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$@
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.def

# Setup repair after detailed placement is part of the stage, and so are the spare cells, which then take
# free sites: the placed database is the repaired one with its spares, and the clock tree starts from it.
place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(STAMPS)/place.hash
	$(rate_guard)
	$(FLOW) do-place do-3_6_place_repair_timing
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=3_7_place_spares \
	    SPARE_INPUT=$(RESULTS)/3_6_place_repair_timing.odb SPARE_OUTPUT=$(RESULTS)/3_place.odb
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
    flow/detail_route.tcl flow/rc.tcl flow/config.mk flow/vt_swap.tcl
$(eval $(call hash_rule,route,$(BACKEND_INPUTS),$(PNR_VERSION) $(THREADS)))
$(eval $(call hash_rule,eco,$(RESULTS)/6_final.odb flow/eco.tcl flow/backend.mk flow/config.mk flow/vt_swap.tcl,$(PNR_VERSION) $(THREADS)))
ECO_RESULTS := $(PNR_WORK)/results/asap7/$(NICKNAME)/eco

route: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/route.hash
	$(rate_guard)
	$(FLOW) do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-finish do-gds

final: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco.hash
	$(rate_guard)
	$(FLOW) eco
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$@

# HAND-OFF VIEWS AND LAYOUT CHECKS
views: $(ECO_RESULTS)/6_final.def
	$(FLOW) views

# Checks that read the views' parasitics without the hand-off name this file.
$(VIEWS)/$(TOP)_slow.spef: $(ECO_RESULTS)/6_final.def
	$(FLOW) views

layout-checks: views region-report spare-report
	$(FLOW) clock_report lane_skew slvt_share
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fast CHECK_CORNER=fast \
	    CHECK_DESIGN=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_func.sdc \
	    CHECK_SPEF="slow $(CURDIR)/$(VIEWS)/$(TOP)_slow.spef fast $(CURDIR)/$(VIEWS)/$(TOP)_fast.spef" \
	    CHECK_REPORT=$(CURDIR)/$(LAYOUT_CHECKS)/clock_tree_fast.rpt > /dev/null
	python3 scripts/macro_channels.py $(ECO_RESULTS)/6_final.def --lef $(PIN_LEFS) > $(LAYOUT_CHECKS)/macro_channels.rpt

# HAND-OFF
# GDS, abstract, netlist, parasitics for each corner, a timing model for each mode and corner, the
# constraints of both modes written flat, the pin order and the lane capture skew report, in one folder
# for the top-level owner. The GDS goes without the date stamps of its headers, so that a rebuild from one
# commit gives the same file. Releases 1.7 (the base) and 2.2 (the derivative) are handed off: their base
# layers serve both clock rates, so a folder holds the views of the layout once, and a subfolder for each
# rate its timing models and constraints (make grade-checks, compact-checks).
# Releases 1.3 and 1.4 are not offered for integration: 1.7 and 2.2 replace them. Their layouts stay as the
# frozen design and its metal-only change, which make rebuilds and signs off, and the same views of them are
# written to build/frozen, where the checks of the later releases compare against them and no top reads
# them: release 1.3's by make frozen-folder, release 1.4's by make change-folder (eco/eco.mk).
HANDOFF ?=
ifeq ($(GRADE),1125)
HANDOFF_BASE ?= build/frozen/$(TOP)_1_3
else ifeq ($(OUTLINE),compact)
HANDOFF_BASE ?= build/handoff/$(TOP)_2_2
else
HANDOFF_BASE ?= build/handoff/$(TOP)_1_7
endif
models = $(foreach mode,func shift,$(foreach corner,slow fast,$(1)/$(TOP)_$(mode)_$(corner).lib))

# $(call handoff_layout,views folder,lane skew report,hand-off folder)
define handoff_layout
rm -rf $(3) && mkdir -p $(3)
python3 scripts/gds_dates.py $(1)/$(TOP).gds $(3)/$(TOP).gds
cp $(1)/$(TOP).lef $(1)/$(TOP).v $(1)/$(TOP)_slow.spef $(1)/$(TOP)_fast.spef $(3)/
cp flow/pin_order.txt $(3)/$(TOP)_pin_order.txt
cp $(2) $(3)/$(TOP)_lane_capture_skew.rpt
endef

# $(call handoff_timing,views folder,routed database,folder,hand-off folder): the models and constraints of one
# clock rate, and for each mode and corner the constraints in the top's terms, which scripts/top_sdc.tcl
# writes from the hand-off folder's netlist and parasitics
define handoff_timing
mkdir -p $(3)
cp $(call models,$(1)) $(3)/
for mode in func shift; do \
    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_$$mode \
        SDC_DESIGN=$(abspath $(2)) SDC_IN=$(CURDIR)/sdc/$(TOP)_$$mode.sdc \
        SDC_OUT=$(abspath $(3))/$(TOP)_$$mode.sdc > /dev/null || exit 1; \
    for corner in slow fast; do \
        if [ $$corner = slow ]; then libs="$(call kit_libs,SS)"; else libs="$(call kit_libs,FF)"; fi; \
        TOP_SDC_NAME=$(TOP) TOP_SDC_LIBS="$$libs" TOP_SDC_NETLIST=$(4)/$(TOP).v TOP_SDC_SPEF=$(4)/$(TOP)_$$corner.spef \
        TOP_SDC_BLOCK=$(3)/$(TOP)_$$mode.sdc TOP_SDC_CORNER=$$corner TOP_SDC_OUT=$(3)/$(TOP)_$${mode}_$${corner}_top.sdc \
            $(ACCEPT_ROUTER) scripts/top_sdc.tcl > $(3)/top_sdc_$${mode}_$$corner.log 2>&1 \
            || { tail -3 $(3)/top_sdc_$${mode}_$$corner.log; exit 1; }; \
        tail -1 $(3)/top_sdc_$${mode}_$$corner.log; rm $(3)/top_sdc_$${mode}_$$corner.log; \
    done; \
done
if grep -n -E "^\s*source\b|mean_clock_arrival|at_mean_arrival" $(3)/$(TOP)_*.sdc; then \
    echo "the hand-off SDC still calls the sign-off helpers"; exit 1; fi
if grep -n -E "reference_pin|get_pins|get_cells|get_nets" $(3)/$(TOP)_*_top.sdc; then \
    echo "the top-level SDC names a pin, cell or net inside the block"; exit 1; fi
endef

# $(call handoff_folder,views folder,routed database,lane skew report,hand-off folder)
define handoff_folder
$(call handoff_layout,$(1),$(3),$(4))
$(call handoff_timing,$(1),$(2),$(4),$(4))
ls $(4)
endef

frozen-folder: layout-handoff
ifeq ($(GRADE),1125)
layout-handoff: layout-checks
	$(call handoff_folder,$(VIEWS),$(ECO_RESULTS)/6_final.odb,$(LAYOUT_CHECKS)/lane_skew.rpt,$(HANDOFF_BASE))
else
layout-handoff: layout-checks
	$(rate_guard)
	$(call handoff_layout,$(VIEWS),$(LAYOUT_CHECKS)/lane_skew.rpt,$(HANDOFF_BASE))
	$(call handoff_timing,$(VIEWS),$(ECO_RESULTS)/6_final.odb,$(HANDOFF_BASE)/rate_$(RATE),$(HANDOFF_BASE))
	ls $(HANDOFF_BASE) $(HANDOFF_BASE)/rate_$(RATE)
endif

# The models and constraints of the layout at one more clock rate, beside those of its own.
rate-handoff: layout-checks
	test -s $(HANDOFF_BASE)/$(TOP).lef || { echo "no $(HANDOFF_BASE): make layout-handoff writes it"; exit 1; }
	rm -rf $(HANDOFF_BASE)/rate_$(RATE)
	$(call handoff_timing,$(VIEWS),$(ECO_RESULTS)/6_final.odb,$(HANDOFF_BASE)/rate_$(RATE),$(HANDOFF_BASE))
	ls $(HANDOFF_BASE)/rate_$(RATE)

# ACCEPTANCE
# The top-level owner's trial of a hand-off folder, from that folder and the installed kit alone: the
# abstract placed in a top of its own against the pin order, its outline against the GDS, and every port
# group timed through each model and flat at both corners in both modes. It reads HANDOFF as it stands
# and builds nothing. Every threshold voltage of the kit is read, so the trial does not depend on the
# flow's choice of them.
.PHONY: acceptance acceptance-test acceptance-all
ACCEPT_DIR ?= build/acceptance
HANDOFF_TIMING ?= $(HANDOFF)
KIT := $(FLOW_HOME)/platforms/asap7
ACCEPT_VT ?= RVT LVT SLVT
kit_groups = AO_$(2)_$(1)_nldm_211120.lib.gz INVBUF_$(2)_$(1)_nldm_220122.lib.gz OA_$(2)_$(1)_nldm_211120.lib.gz \
    SEQ_$(2)_$(1)_nldm_220123.lib SIMPLE_$(2)_$(1)_nldm_211120.lib.gz
kit_libs = $(foreach vt,$(ACCEPT_VT),$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,$(call kit_groups,$(1),$(vt)))) \
    $(KIT)/lib/NLDM/fakeram7_256x32.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib
ROUTER = $(PNR_EXE) -exit -no_init -threads $(THREADS)
# The twelve timing sessions of a trial run ACCEPT_JOBS at a time, two threads each.
ACCEPT_JOBS ?= 4
ACCEPT_ROUTER = $(PNR_EXE) -exit -no_init -threads 2
PYTHON_EXE ?= python3

# $(call acceptance,hand-off folder,work folder,models folder): every part runs, and the trial fails if one of
# them does. The models and constraints of a clock rate may stand in a subfolder of their own.
define acceptance
test -n "$(1)" || { echo "no hand-off folder: give HANDOFF"; exit 1; }
test -d $(1) || { echo "no hand-off folder $(1)"; exit 1; }
rm -rf $(2) && mkdir -p $(2)/timing
@status=0; \
ACCEPT_TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef \
ACCEPT_CELL_LEFS="$(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
ACCEPT_LEF=$(1)/$(TOP).lef ACCEPT_PIN_ORDER=$(1)/$(TOP)_pin_order.txt ACCEPT_TOP=$(TOP) ACCEPT_WORK=$(2)/lef \
    $(ROUTER) scripts/acceptance_lef.tcl > $(2)/lef.log 2>&1 || status=1; \
grep -E "FAIL|pins in|straps|drawn|PASS|Error" $(2)/lef.log; \
$(PYTHON_EXE) scripts/acceptance_gds.py $(1)/$(TOP).gds $(1)/$(TOP).lef $(TOP) $(KIT)/KLayout/asap7.lyt \
    > $(2)/gds.log 2>&1 || status=1; \
cat $(2)/gds.log; \
for corner in slow fast; do \
    if [ $$corner = slow ]; then libs="$(call kit_libs,SS)"; else libs="$(call kit_libs,FF)"; fi; \
    for mode in func shift; do \
        for session in flat:block flat:top model:top; do \
            view=$${session%:*}; sdc=$${session#*:}; log=$(2)/timing_$${view}_$${sdc}_$${mode}_$$corner.log; \
            ( ACCEPT_LIBS="$$libs" ACCEPT_HANDOFF=$(1) ACCEPT_TIMING=$(3) ACCEPT_TOP=$(TOP) ACCEPT_CORNER=$$corner \
                ACCEPT_MODE=$$mode ACCEPT_VIEW=$$view ACCEPT_SDC=$$sdc ACCEPT_WORK=$(2)/timing \
                $(ACCEPT_ROUTER) scripts/acceptance_timing.tcl > $$log 2>&1 || { tail -3 $$log | cut -c1-300; touch $(2)/timing/failed; } ) & \
            while [ $$(jobs -rp | wc -l) -ge $(ACCEPT_JOBS) ]; do sleep 1; done; \
        done; \
    done; \
done; \
wait; \
test ! -e $(2)/timing/failed || status=1; \
tclsh scripts/acceptance_report.tcl $(2)/timing $(2)/timing.rpt || status=1; \
if [ $$status = 0 ]; then echo "ACCEPTANCE PASS"; else echo "ACCEPTANCE FAIL"; fi; \
exit $$status
endef

# The trial counts its running sessions with bash's jobs -r.
acceptance: SHELL := /bin/bash
acceptance:
	$(call acceptance,$(HANDOFF),$(ACCEPT_DIR)/trial,$(HANDOFF_TIMING))

# Six bad copies of the folder, each with one file changed and links to the rest: a LEF with beam_data[5]
# moved 3 um east past its neighbours, a functional SS model with the clock-to-output tables of beam_valid
# scaled by 1.2, one with 4 fF more on scan_in[14] (about twice the port wire's share that the model's
# driver must not see), and three functional SS top-level SDCs, one with 20 ps more core_clk latency, one with the
# converter lanes moved by their clock's latency, and one that sets the model's cell derate to 1.0. The
# trial must fail on each, and for that reason alone: the model check cannot see the two latency faults,
# which move flat timing and the model alike, and the model's clock-to-output arcs, written from underated
# delays, read too much slack at every output without the derate.
BAD_DIR = $(ACCEPT_DIR)/bad
BAD_CASES := pin_moved arc_scaled pin_loaded core_latency lanes_moved model_underated
bad_trial = $(MAKE) --no-print-directory acceptance HANDOFF=$(BAD_DIR)/$(1) HANDOFF_TIMING=$(BAD_DIR)/$(1)/timing \
    ACCEPT_DIR=$(BAD_DIR)/$(1)_trial > $(BAD_DIR)/$(1).log 2>&1
acceptance-test:
	test -n "$(HANDOFF)" || { echo "no hand-off folder: give HANDOFF"; exit 1; }
	test -d $(HANDOFF) || { echo "no hand-off folder $(HANDOFF)"; exit 1; }
	test -s $(HANDOFF_TIMING)/$(TOP)_func_slow_top.sdc || { echo "no top-level SDC in $(HANDOFF_TIMING)"; exit 1; }
	rm -rf $(BAD_DIR)
	for case in $(BAD_CASES); do \
	    mkdir -p $(BAD_DIR)/$$case/timing; \
	    for file in $(abspath $(HANDOFF))/*; do test -f $$file && ln -s $$file $(BAD_DIR)/$$case/; done; \
	    ln -s $(abspath $(HANDOFF_TIMING))/$(TOP)_* $(BAD_DIR)/$$case/timing/; \
	done
	rm $(BAD_DIR)/pin_moved/$(TOP).lef $(BAD_DIR)/arc_scaled/timing/$(TOP)_func_slow.lib $(BAD_DIR)/pin_loaded/timing/$(TOP)_func_slow.lib \
	    $(BAD_DIR)/core_latency/timing/$(TOP)_func_slow_top.sdc $(BAD_DIR)/lanes_moved/timing/$(TOP)_func_slow_top.sdc \
	    $(BAD_DIR)/model_underated/timing/$(TOP)_func_slow_top.sdc
	tclsh tests/cases/lef_pin_moved.tcl $(HANDOFF)/$(TOP).lef $(BAD_DIR)/pin_moved/$(TOP).lef "beam_data[5]" 3.0
	tclsh tests/cases/model_arc_scaled.tcl $(HANDOFF_TIMING)/$(TOP)_func_slow.lib $(BAD_DIR)/arc_scaled/timing/$(TOP)_func_slow.lib \
	    beam_valid 1.2
	tclsh tests/cases/model_pin_load.tcl $(HANDOFF_TIMING)/$(TOP)_func_slow.lib $(BAD_DIR)/pin_loaded/timing/$(TOP)_func_slow.lib \
	    "scan_in[14]" 4.0
	tclsh tests/cases/top_sdc_moved.tcl $(HANDOFF_TIMING)/$(TOP)_func_slow_top.sdc \
	    $(BAD_DIR)/core_latency/timing/$(TOP)_func_slow_top.sdc latency core_clk 20
	tclsh tests/cases/top_sdc_moved.tcl $(HANDOFF_TIMING)/$(TOP)_func_slow_top.sdc \
	    $(BAD_DIR)/lanes_moved/timing/$(TOP)_func_slow_top.sdc lanes
	tclsh tests/cases/top_sdc_moved.tcl $(HANDOFF_TIMING)/$(TOP)_func_slow_top.sdc \
	    $(BAD_DIR)/model_underated/timing/$(TOP)_func_slow_top.sdc model $(TOP) 1.0
	if $(call bad_trial,pin_moved); then echo "the trial passed a LEF with a pin moved"; exit 1; fi
	grep "LEF FAIL: beam_data\[6\] (modem) lies at .* not past beam_data\[5\]" $(BAD_DIR)/pin_moved.log
	grep -q "ACCEPTANCE TIMING PASS" $(BAD_DIR)/pin_moved.log
	if $(call bad_trial,arc_scaled); then echo "the trial passed a model with a scaled arc"; exit 1; fi
	grep -E "^model +func +slow +beam_valid .* FAIL$$" $(BAD_DIR)/arc_scaled.log
	test "$$(grep -cE '^(sdc|model) .* FAIL$$' $(BAD_DIR)/arc_scaled.log)" = 1
	grep -q "ACCEPTANCE LEF PASS" $(BAD_DIR)/arc_scaled.log
	grep -q "SDC CHECK PASS" $(BAD_DIR)/arc_scaled.log
	if $(call bad_trial,pin_loaded); then echo "the trial passed a model with 4 fF more on an input"; exit 1; fi
	grep -E "^model +func +slow +scan_in\[14\] .* FAIL$$" $(BAD_DIR)/pin_loaded.log
	test "$$(grep -cE '^(sdc|model) .* FAIL$$' $(BAD_DIR)/pin_loaded.log)" = 1
	grep -q "SDC CHECK PASS" $(BAD_DIR)/pin_loaded.log
	if $(call bad_trial,core_latency); then echo "the trial passed core_clk latency 20 ps off"; exit 1; fi
	grep -E "^sdc +func +slow +frame_strobe .* FAIL$$" $(BAD_DIR)/core_latency.log
	if grep -E "^(sdc|model) .* FAIL$$" $(BAD_DIR)/core_latency.log | grep -vE \
	    "^sdc +func +slow +(beam_data\[[0-9]+\]|beam_valid|frame_strobe|scan_(in|out)\[([5-9]|1[0-5])\]) "; then \
	    echo "the trial failed core_clk latency 20 ps off at a port that it does not move"; exit 1; fi
	grep -q "MODEL CHECK PASS" $(BAD_DIR)/core_latency.log
	if $(call bad_trial,lanes_moved); then echo "the trial passed converter lanes moved in functional mode"; exit 1; fi
	grep -E "^sdc +func +slow +rx_data0\[0\] .* FAIL$$" $(BAD_DIR)/lanes_moved.log
	if grep -E "^(sdc|model) .* FAIL$$" $(BAD_DIR)/lanes_moved.log | grep -vE "^sdc +func +slow +rx_data[0-3]\[[0-9]+\] "; then \
	    echo "the trial failed the moved lanes at another port"; exit 1; fi
	grep -q "MODEL CHECK PASS" $(BAD_DIR)/lanes_moved.log
	if $(call bad_trial,model_underated); then echo "the trial passed the model at a derate of 1.0"; exit 1; fi
	grep -E "^model +func +slow +beam_valid .* FAIL$$" $(BAD_DIR)/model_underated.log
	if grep -E "^(sdc|model) .* FAIL$$" $(BAD_DIR)/model_underated.log | grep -vE "^model +func +slow +(beam_data\[[0-9]+\]|beam_valid|ring_out_\w+(\[[0-9]+\])?|scan_out\[[0-9]+\]) "; then \
	    echo "the trial failed the model at a derate of 1.0 at a port that is no output"; exit 1; fi
	grep -q "SDC CHECK PASS" $(BAD_DIR)/model_underated.log
	echo "acceptance-test: the trial failed on all six bad copies, each for its own fault"

# Every hand-off folder at every clock rate: the trial and its bad copies, each in a folder of its own.
ACCEPT_ALL = $(foreach rate,1250 1125,base_$(rate)=$(GRADE_HANDOFF)=$(GRADE_HANDOFF)/rate_$(rate) \
    compact_$(rate)=$(COMPACT_HANDOFF)=$(COMPACT_HANDOFF)/rate_$(rate))
acceptance-all:
	@status=0; \
	for trial in $(ACCEPT_ALL); do \
	    name=$${trial%%=*}; folder=$$(echo $$trial | cut -d= -f2); timing=$${trial##*=}; \
	    mkdir -p $(ACCEPT_DIR)/$$name; \
	    for target in acceptance acceptance-test; do \
	        $(MAKE) --no-print-directory $$target HANDOFF=$$folder HANDOFF_TIMING=$$timing ACCEPT_DIR=$(ACCEPT_DIR)/$$name \
	            > $(ACCEPT_DIR)/$$name/$$target.log 2>&1 || status=1; \
	        echo "$$name $$target: $$(grep -E '^(ACCEPTANCE (PASS|FAIL)|acceptance-test:|the trial)' $(ACCEPT_DIR)/$$name/$$target.log | tail -1)"; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "ACCEPTANCE ALL PASS"; else echo "ACCEPTANCE ALL FAIL"; fi; \
	exit $$status

# LAYOUT PICTURE
# doc/layout.png is committed; make picture (in eco/eco.mk) draws it again from release 1.4's layout.
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# SIGN-OFF
# Everything from a clean checkout to GDS and the project's own checks, then six sign-off runs: release 1.3's
# layout, release 1.4's metal-only change on it, release 1.7's base at both clock rates and release 2.2's
# compact derivative at both rates. Every layout stage runs at THREADS=8, the count in the content stamps of
# the recorded layouts, since another count lays the releases out anew and the record's tolerance would hide
# it. Each layout's checks run in turn and leave a mark when they pass; a sign-off runs only on its own
# layout's mark, so a failing check stops that layout's sign-offs alone. The runs then go side by side,
# SIGNOFF_JOBS at a time with SIGNOFF_CORES each, settings that no stamp holds, and every run is let finish.
# Last, the final DEFs are compared by hash with the recorded ones, whatever the runs gave, and make signoff
# fails if any part did.
#
# The whole process tree of the largest configuration's run (the derivative at 1.25 GHz) peaks at 13.7 GiB,
# the resident sizes summed from /proc every 2 s (make signoff-memory, run r58). Three runs then take 41 GiB
# of the machine's 47 GB and four would not fit, so three run side by side (in run r54 five were killed).
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_RUNS := signoff-release-1.3 signoff-release-1.4 signoff-base-1250 signoff-base-1125 signoff-compact-1250 \
    signoff-compact-1125
SIGNOFF_CHECKS := signoff-checks-1.3 signoff-checks-1.4 signoff-checks-base signoff-checks-compact
.PHONY: signoff-memory signoff-layouts signoff-runs $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) release-defs release-defs-test
ifneq ($(filter signoff signoff-layouts,$(MAKECMDGOALS)),)
ifneq ($(THREADS),8)
$(error make signoff lays out at THREADS=8, the count of the recorded layouts, not $(THREADS))
endif
endif

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-runs || status=1; \
	$(MAKE) --no-print-directory release-defs release-defs-test || status=1; \
	for mark in $(SIGNOFF_CHECKS); do \
	    test -e $(SIGNOFF_LOGS)/$$mark.pass || echo "$$mark: FAIL"; done; \
	for run in $(SIGNOFF_RUNS); do \
	    echo "$$run: $$(tail -1 $(SIGNOFF_LOGS)/$$run.log 2>/dev/null || echo 'not run')"; done; \
	if [ $$status = 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status

# LAYOUTS AND THEIR CHECKS
# One layout's checks a call, so that make -k goes on to the next layout after a failure.
signoff-layouts: $(SIGNOFF_CHECKS)

signoff-checks-1.3:
	rm -f $(SIGNOFF_LOGS)/$@.pass
	$(MAKE) --no-print-directory $(BASE_CHECKS)
	mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/$@.pass
signoff-checks-1.4:
	rm -f $(SIGNOFF_LOGS)/$@.pass
	$(MAKE) --no-print-directory change-checks $(CHANGE_NETLIST) $(CHANGE_DESIGN)
	mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/$@.pass
signoff-checks-base:
	rm -f $(SIGNOFF_LOGS)/$@.pass
	$(MAKE) --no-print-directory grade-checks
	mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/$@.pass
signoff-checks-compact:
	rm -f $(SIGNOFF_LOGS)/$@.pass
	$(MAKE) --no-print-directory compact-checks
	mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/$@.pass

# SIGN-OFF RUNS
signoff-runs: $(SIGNOFF_RUNS)

# $(call signoff_run,layout's checks,configuration,folder,log name)
define signoff_run
mkdir -p $(SIGNOFF_LOGS)
test -e $(SIGNOFF_LOGS)/$(1).pass || { echo "$(4): not run, since $(1) did not pass" | tee $(SIGNOFF_LOGS)/$(4).log; exit 1; }
signoff run signoff/$(2).toml --out $(3) -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/$(4).log 2>&1 \
    || { tail -25 $(SIGNOFF_LOGS)/$(4).log; exit 1; }
echo "$(4): $$(tail -1 $(SIGNOFF_LOGS)/$(4).log)"
endef

signoff-release-1.3:
	$(call signoff_run,signoff-checks-1.3,$(TOP),build/signoff/$(TOP),$@)
signoff-release-1.4:
	$(call signoff_run,signoff-checks-1.4,$(TOP)_lane_tracked,$(CHANGE_SIGNOFF),$@)
signoff-base-1250:
	$(call signoff_run,signoff-checks-base,$(TOP)_1250,$(GRADE_DIR)/signoff,$@)
signoff-base-1125:
	$(call signoff_run,signoff-checks-base,$(TOP)_1250_at_1125,$(GRADE_DIR)/rate1125/signoff,$@)
signoff-compact-1250:
	$(call signoff_run,signoff-checks-compact,$(TOP)_compact,$(COMPACT_DIR)/signoff,$@)
signoff-compact-1125:
	$(call signoff_run,signoff-checks-compact,$(TOP)_compact_at_1125,$(COMPACT_DIR)/rate1125/signoff,$@)

# MEMORY OF A SIGN-OFF RUN
# The derivative's configuration at 1.25 GHz, the largest netlist of the six, run alone with the memory of
# its whole process tree sampled, in a folder of its own.
SIGNOFF_MEMORY := build/signoff_memory
signoff-memory:
	rm -rf $(SIGNOFF_MEMORY) && mkdir -p $(SIGNOFF_MEMORY)
	python3 scripts/tree_memory.py --out $(SIGNOFF_MEMORY)/tree_memory.rpt -- \
	    signoff run signoff/$(TOP)_compact.toml --out $(SIGNOFF_MEMORY)/run -j $(SIGNOFF_CORES) > $(SIGNOFF_MEMORY)/signoff.log 2>&1 \
	    || { tail -5 $(SIGNOFF_MEMORY)/signoff.log; exit 1; }
	cat $(SIGNOFF_MEMORY)/tree_memory.rpt

# RECORDED LAYOUTS
# The final DEFs of the releases that rebuild byte for byte, with the sha256 of the run that recorded each.
# Releases 1.7's and 2.2's were recorded from the working build of commit 6d150ad (run r64), which the
# release run's clean clone then rebuilds; a hash taken from the release run would compare it with itself.
RELEASE_DEFS := build/pnr/results/asap7/$(TOP)/eco/6_final.def=r28=f27161441586e97659b2400d3a55f41c326f2f59c96a61980dede3d78d669587 \
    build/metal/lane_tracked/results/asap7/$(TOP)/metal/6_final.def=r34=12a37bd049bd2504e674d1fac89098bd9048251e40593fc96f2974f39372f9fb \
    build/grade1250/pnr/results/asap7/$(TOP)_1250/eco/6_final.def=r64=4d158587b339ff9c72715fdabda6110a31da99240630b8c505c9a74fc3f79e46 \
    build/compact/pnr/results/asap7/$(TOP)_compact/eco/6_final.def=r64=76a52e010b260ee7fd6000bf0c4717c0f4e351242fe495e78df6a792bec00f64

# $(call compare_defs,file=run=sha256 ...)
define compare_defs
status=0; \
for entry in $(1); do \
    file=$${entry%%=*}; run=$$(echo $$entry | cut -d= -f2); recorded=$${entry##*=}; \
    if [ ! -s $$file ]; then echo "FAIL: no $$file"; status=1; continue; fi; \
    found=$$(sha256sum $$file | cut -c1-64); \
    if [ "$$found" = "$$recorded" ]; then echo "$$file: sha256 $${found%%????????????????????????????????????????????????????????} as run $$run's"; \
    else echo "FAIL: $$file has sha256 $$found, run $$run recorded $$recorded"; status=1; fi; \
done; \
if [ $$status = 0 ]; then echo "RELEASE DEFS PASS"; else echo "RELEASE DEFS FAIL"; fi; exit $$status
endef

release-defs:
	@$(call compare_defs,$(RELEASE_DEFS))

# A copy of release 1.3's final DEF with one point of one wire moved must fail, and alone of the four.
RELEASE_DEFS_TEST := build/release/tests
release-defs-test:
	rm -rf $(RELEASE_DEFS_TEST) && mkdir -p $(RELEASE_DEFS_TEST)
	awk 'done == 0 && /^ *NEW M[0-9] / && / \( [0-9]+ [0-9]+ \) / { sub(/\( [0-9]+ /, "&1"); done = 1 } { print }' \
	    $(firstword $(subst =, ,$(firstword $(RELEASE_DEFS)))) > $(RELEASE_DEFS_TEST)/6_final.def
	if $(MAKE) --no-print-directory -s release-defs \
	    RELEASE_DEFS="$(RELEASE_DEFS_TEST)/6_final.def=$(subst $(firstword $(subst =, ,$(firstword $(RELEASE_DEFS))))=,,$(firstword $(RELEASE_DEFS))) $(wordlist 2,4,$(RELEASE_DEFS))" \
	    > $(RELEASE_DEFS_TEST)/compare.log 2>&1; then echo "the comparison passed a changed DEF"; exit 1; fi
	grep -E "^FAIL: $(RELEASE_DEFS_TEST)/6_final.def has sha256 [0-9a-f]{64}, run r28 recorded f2716144" $(RELEASE_DEFS_TEST)/compare.log
	test "$$(grep -c '^FAIL' $(RELEASE_DEFS_TEST)/compare.log)" = 1
	grep -q "_compact/eco/6_final.def: sha256 76a52e01 as run r64's" $(RELEASE_DEFS_TEST)/compare.log
	echo "release-defs-test: the comparison failed on the changed copy of release 1.3's DEF alone"

# CHECKS
# Sign-off's early run holds the placed design's constraints and taps to the limits in every mode, under the
# configuration of the layout that GRADE and OUTLINE select, at its own rate.
ifeq ($(OUTLINE),compact)
LAYOUT_SIGNOFF := signoff/$(TOP)_compact.toml
else ifeq ($(GRADE),1250)
LAYOUT_SIGNOFF := signoff/$(TOP)_1250.toml
else
LAYOUT_SIGNOFF := signoff/$(TOP).toml
endif
early: $(RESULTS)/3_place.def $(if $(filter 1250,$(GRADE)),build/grade1250/design.json)
	$(rate_guard)
	signoff run $(LAYOUT_SIGNOFF) --early $<

# The floorplan and scan targets: utilization, keep-outs, pin sides and order, macros, chains, layers.
# The delivered layouts miss their starting utilization, a miss that the README lists: there the outline check
# must fail on its utilization line alone, and it fails the target if it passes or fails on anything else.
UTILIZATION_MISS := $(filter 1250,$(GRADE))
check-floorplan: $(RESULTS)/3_place.odb
	@status=0; \
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_outline \
	    CHECK_DB=$(RESULTS)/2_1_floorplan.odb CHECK_STAGE=floorplan > /dev/null 2>&1 || status=1; \
	grep -E "^(utilization|FAIL|check_floorplan)" $(LOGS)/check_outline.log; \
	if [ -z "$(UTILIZATION_MISS)" ]; then exit $$status; fi; \
	if [ $$status = 1 ] && [ "$$(grep -c '^FAIL' $(LOGS)/check_outline.log)" = 1 ] \
	    && grep -q '^FAIL: utilization [0-9.]*% is not within half a point of [0-9]*%$$' $(LOGS)/check_outline.log; then \
	    echo "check-floorplan: the starting utilization is this layout's listed miss, and the outline holds otherwise"; \
	else echo "check-floorplan: the outline check was to fail on the listed utilization miss alone"; exit 1; fi
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DB=$(RESULTS)/3_place.odb

# Density of each region and of the tracking section on the routed database, and the global route's
# congestion table; a second call with a tightened limit must fail.
region-report: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/flow/tests
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=region_density \
	    CHECK_DB=$(RESULTS)/6_final.odb GRT_LOG=$(LOGS)/5_1_grt.log
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=region_density_bad \
	    CHECK_DB=$(RESULTS)/6_final.odb GRT_LOG=$(LOGS)/5_1_grt.log DENSITY_LIMIT=0.30 \
	    > $(BUILD)/flow/tests/region_density_bad.log 2>&1; then \
	    echo "region-report passed every zone at a 30% limit"; exit 1; fi
	grep "REGION DENSITY FAIL" $(BUILD)/flow/tests/region_density_bad.log

# A placed DEF with one south pin moved north, a placed database with one lane 0 flop in the column of
# lane 1, and two with a spare flop on scan_en or spliced into a chain must each fail the check.
check-floorplan-test: $(RESULTS)/3_place.def
	mkdir -p $(BUILD)/flow/tests
	tclsh tests/cases/pin_moved_north.tcl $< $(BUILD)/flow/tests/pin_moved_north.def
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_DEF=$(CURDIR)/$(BUILD)/flow/tests/pin_moved_north.def > $(BUILD)/flow/tests/pin_moved_north.log 2>&1; then \
	    echo "check-floorplan passed a DEF with a south pin on the north edge"; exit 1; fi
	grep "FAIL: south edge holds 93 pins" $(BUILD)/flow/tests/pin_moved_north.log
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/lane_flop_moved.tcl RUN_LOG_NAME_STEM=lane_flop_moved \
	    CHECK_SOURCE=$(RESULTS)/3_place.odb CHECK_TARGET=$(CURDIR)/$(BUILD)/flow/tests/lane_flop_moved.odb > /dev/null
	if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_flop \
	    CHECK_DB=$(CURDIR)/$(BUILD)/flow/tests/lane_flop_moved.odb > $(BUILD)/flow/tests/lane_flop_moved.log 2>&1; then \
	    echo "check-floorplan passed a lane 0 flop in the column of lane 1"; exit 1; fi
	grep "FAIL: 1 cells of lane0 stand outside its region" $(BUILD)/flow/tests/lane_flop_moved.log
	for fault in enable chain; do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_on_scan.tcl RUN_LOG_NAME_STEM=spare_on_scan_$$fault \
	        CHECK_FAULT=$$fault CHECK_SOURCE=$(RESULTS)/3_place.odb \
	        CHECK_TARGET=$(CURDIR)/$(BUILD)/flow/tests/spare_$$fault.odb > /dev/null || exit 1; \
	    if $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spare_$$fault \
	        CHECK_DB=$(CURDIR)/$(BUILD)/flow/tests/spare_$$fault.odb > $(BUILD)/flow/tests/spare_$$fault.log 2>&1; then \
	        echo "check-floorplan passed a spare flop on the scan $$fault"; exit 1; fi; \
	    test "$$(grep -c FAIL: $(BUILD)/flow/tests/spare_$$fault.log)" = 1 || exit 1; \
	done
	grep "FAIL: scan_en reaches the spare cell spare_ctrl_sdfhx1_0 at SE" $(BUILD)/flow/tests/spare_enable.log
	grep -E "FAIL: chain [0-9]+ reaches the spare cell spare_ctrl_sdfhx1_0$$" $(BUILD)/flow/tests/spare_chain.log
	if $(MAKE) --no-print-directory check-floorplan UTILIZATION_MISS=listed > $(BUILD)/flow/tests/miss_not_missed.log 2>&1; then \
	    echo "check-floorplan took a listed utilization miss where the outline holds"; exit 1; fi
	grep -x "check-floorplan: the outline check was to fail on the listed utilization miss alone" \
	    $(BUILD)/flow/tests/miss_not_missed.log

# The placed netlist, scan included, against the RTL.
EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	    NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$(CURDIR)/$(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/netlist.log
	$(call equivalence,$(TOP),$(RTL),$(EQUIV_DIR),$(CLOCKS),$(THREADS),$(SYNTH_DIR)/stages)

# The routed netlist of the ECO variant, which is handed off, against the RTL. The 1.25 GHz grade's netlist
# may hold SLVT cells, so its proof reads their libraries too; the setting is private, so that nothing this
# target builds first is synthesized with them.
EQUIV_ROUTED_DIR := $(BUILD)/equivalence_routed
ifeq ($(GRADE),1250)
equivalence-routed: private SYNTH_VT += SLVT
endif
equivalence-routed: $(ECO_RESULTS)/6_final.def
	rm -rf $(EQUIV_ROUTED_DIR) && mkdir -p $(EQUIV_ROUTED_DIR)/in
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=netlist_routed \
	    NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(CURDIR)/$(EQUIV_ROUTED_DIR)/in/net.v > $(EQUIV_ROUTED_DIR)/netlist.log
	$(call equivalence,$(TOP),$(RTL),$(EQUIV_ROUTED_DIR),$(CLOCKS),$(THREADS),$(SYNTH_DIR)/stages)

# CONTINUOUS INTEGRATION
ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) --no-print-directory change-src
	signoff run signoff/$(TOP)_lane_tracked.toml --only design,bench -j 6 --out build/eco/ci_signoff
	$(MAKE) --no-print-directory grade-design
	signoff run signoff/$(TOP)_1250.toml --only design,bench -j 6 --out build/grade1250/ci_signoff
	$(MAKE) --no-print-directory fit-bench fit-bench-test model-test

# The reference model's own tests.
model-test:
	python3 model/test_model.py

ci-flow: versions place equivalence early check-floorplan check-floorplan-test ci-delivered

# The delivered layouts, the base at 1.25 GHz and the derivative, through placement with the early run under
# their own configurations and the floorplan checks; the derivative's outline check fails on the base's floorplan.
ci-delivered:
	$(MAKE) --no-print-directory GRADE=1250 THREADS=$(THREADS) place early check-floorplan
	$(MAKE) --no-print-directory GRADE=1250 OUTLINE=compact THREADS=$(THREADS) place early check-floorplan
	$(MAKE) --no-print-directory compact-floorplan-test compact-placement-density

versions:
	@$(tool_versions)

clean-flow:
	rm -rf build/synth build/pnr build/equivalence build/flow/stamps $(BUILD)/flow/tests

# PROJECT CHECKS ON NETLISTS
include scripts/checks.mk
include tools/metal.mk
include flow/metal.mk
include scripts/release_compare.mk
include eco/eco.mk
include tb/fit.mk
include eco/xcheck.mk
include eco/bench.mk
include eco/pins.mk
include flow/grade.mk
include flow/compact.mk
include tb/Makefile.inc
include tb/activity.mk
