# The flow reads this file ahead of its own targets, so the targets below must not become its default goal.
backend_default_goal := $(.DEFAULT_GOAL)

# CONSTRAINTS
# The flow drops SDC_FILE after synthesis, so the steps that read the constraints again take them from here.
export PROJECT_SDC = $(PROJECT_DIR)/sdc/saury_ttd_flow.sdc

# CLOCK TREE
# flow/cts.tcl builds the converter lanes' trees, and the flow's own call then builds core_clk and
# ring_clk with LVT buffers and a double-spacing rule on the trunk. flow/post_cts.tcl hangs the SRAMs on
# the tree and repairs timing once the SDC is read again.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L -apply_ndr half \
    -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl
export DETAIL_ROUTE_SLACK_FLOOR = -30

# FINISH
# The register files have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# ECO
# The ECO works on the routed database of the main run and leaves its filled database in a variant of
# its own, whose finish and GDS the flow then makes as usual.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 3
ECO_VARIANT = eco
eco_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
eco_logs = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)

.PHONY: eco
eco:
	mkdir -p $(eco_results) $(eco_logs)
	ECO_INPUT=$(RESULTS_DIR)/6_final.odb ECO_RESULTS=$(eco_results) \
	    $(OPENROAD_CMD) $(PROJECT_DIR)/flow/eco.tcl > $(eco_logs)/6_eco.log 2>&1 \
	    || (tail -20 $(eco_logs)/6_eco.log; exit 1)
	$(MAKE) -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# HAND-OFF VIEWS
VIEWS_DIR ?= $(GRADE_BUILD)/backend/views
VIEWS_SOURCE ?= $(eco_results)

# One session for each corner and mode. The functional session of a corner goes first, since the shift
# session reads its parasitics. The folder starts empty, so that no view of an earlier run stands in for
# one that a session failed to write.
.PHONY: views
views:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	    for mode in func shift; do \
	        VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_DESIGN=$(VIEWS_SOURCE)/6_final.odb \
	        VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(PROJECT_DIR)/sdc/saury_ttd_$$mode.sdc \
	        $(OPENROAD_CMD) $(PROJECT_DIR)/flow/views.tcl > $(VIEWS_DIR)/views_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds

# PROJECT CHECKS
CHECKS_DIR ?= $(GRADE_BUILD)/backend/checks
check_inputs = CHECK_DESIGN=$(VIEWS_SOURCE)/6_final.odb CHECK_SDC=$(PROJECT_DIR)/sdc/saury_ttd_func.sdc \
    CHECK_SPEF="slow $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef fast $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef"

.PHONY: clock_report lane_skew slvt_share
clock_report:
	mkdir -p $(CHECKS_DIR)
	$(check_inputs) CHECK_REPORT=$(CHECKS_DIR)/clock_tree.rpt \
	    $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/clock_report.tcl

lane_skew:
	mkdir -p $(CHECKS_DIR)
	$(check_inputs) CHECK_REPORT=$(CHECKS_DIR)/lane_skew.rpt \
	    $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/lane_skew.tcl

slvt_share:
	mkdir -p $(CHECKS_DIR)
	$(check_inputs) CHECK_REPORT=$(CHECKS_DIR)/slvt_share.rpt \
	    $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/slvt_share.tcl

.DEFAULT_GOAL := $(backend_default_goal)
