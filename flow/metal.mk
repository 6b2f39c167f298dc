# METAL-ONLY CHANGE
# A change in metal and vias alone on the release's routed database, made from an edit list in a work
# folder of its own, outside the release build:
#
#   make metal-change METAL_NAME=NAME METAL_EDITS=FILE [METAL_HOLD=clock|all]
#
# leaves the variant's database, DEF, GDS and netlist in build/metal/NAME/results/asap7/saury_ttd/metal,
# which signoff/saury_ttd_metal.toml signs off in full against the release (see that file). The stage
# takes spares from the edit list, reconnects their pins, destroys the touched nets' wires, routes those
# nets again with the clock nets held as special wires, and lets the flow's finish report and stream the
# result. It places nothing and fills nothing again.
.PHONY: metal-change metal-change-test metal-checks
METAL_NAME ?= inverter_pair
METAL_EDITS ?= tests/cases/metal_inverter_pair.edits
METAL_HOLD ?= clock
METAL_WORK = $(CURDIR)/build/metal/$(METAL_NAME)
METAL_RESULTS = $(METAL_WORK)/results/asap7/$(TOP)/metal
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(METAL_WORK) NUM_CORES=$(THREADS) FLOW_VARIANT=metal

metal-change: $(ECO_RESULTS)/6_final.def
	rm -rf $(METAL_WORK) && mkdir -p $(METAL_RESULTS)
	@date +%s > $(METAL_WORK)/start_time
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=6_metal_edit \
	    METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(abspath $(METAL_EDITS)) METAL_OUT=$(METAL_RESULTS)
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_metal_route \
	    METAL_OUT=$(METAL_RESULTS) METAL_HOLD=$(METAL_HOLD) METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" THREADS=$(THREADS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_FLOW) do-6_report do-gds
	python3 scripts/metal_compare.py $(ECO_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	    $(METAL_RESULTS)/metal_nets.txt > $(METAL_RESULTS)/metal_compare.rpt
	cat $(METAL_RESULTS)/metal_compare.rpt
	@echo "metal-change: $(METAL_NAME) done in $$(( $$(date +%s) - $$(cat $(METAL_WORK)/start_time) )) s"

# The variant's views and the project's clock, lane skew and spare reports, in the variant's folder.
metal-checks:
	$(FLOW) views VIEWS_SOURCE=$(METAL_RESULTS) VIEWS_DIR=$(METAL_WORK)/views
	$(FLOW) clock_report lane_skew VIEWS_SOURCE=$(METAL_RESULTS) VIEWS_DIR=$(METAL_WORK)/views \
	    CHECKS_DIR=$(METAL_WORK)/checks
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=metal_clock_report_fast \
	    CHECK_CORNER=fast CHECK_DESIGN=$(METAL_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_func.sdc \
	    CHECK_SPEF="slow $(METAL_WORK)/views/$(TOP)_slow.spef fast $(METAL_WORK)/views/$(TOP)_fast.spef" \
	    CHECK_REPORT=$(METAL_WORK)/checks/clock_tree_fast.rpt > /dev/null

# Each refusal of the stage on a bad edit list: a spare already in use, a flop domain with no free spare
# within reach, a type that no cluster has, and a cell outside the spares. Each list must stop the first
# step, for its own reason, and the good list must pass it. Then the route step gets the good edit with
# the wire of one held clock net taken out of its DEF: the router routes that net, and the step must see
# that a held wire changed and stop.
METAL_TEST_DIR = build/flow/tests/metal
METAL_BAD = spare_in_use:"spare .* is already in use" \
    domain_out_of_reach:"no free spare SDFHx1 in domain ring_clk within 30.0 um" \
    type_missing:"no free spare NAND3x1 in domain - within 30.0 um of .* \\(none in the design\\)" \
    not_a_spare:"u_ring_node._217_ is not a spare cell: only spares may be used"
metal-change-test: $(ECO_RESULTS)/6_final.def
	rm -rf $(METAL_TEST_DIR) && mkdir -p $(METAL_TEST_DIR)/held
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=metal_edit_good \
	    METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(CURDIR)/tests/cases/metal_inverter_pair.edits \
	    METAL_OUT=$(CURDIR)/$(METAL_TEST_DIR)/good > $(METAL_TEST_DIR)/good.log 2>&1 \
	    || { tail -5 $(METAL_TEST_DIR)/good.log; echo "the good edit list was refused"; exit 1; }
	@for entry in $(METAL_BAD); do \
	    case=$${entry%%:*}; reason=$${entry#*:}; log=$(METAL_TEST_DIR)/$$case.log; \
	    if $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=metal_edit_$$case \
	        METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(CURDIR)/tests/cases/metal_$$case.edits \
	        METAL_OUT=$(CURDIR)/$(METAL_TEST_DIR)/$$case > $$log 2>&1; then \
	        echo "the stage took the bad edit list $$case"; exit 1; fi; \
	    grep -E "metal change refused, edit list line [0-9]+: $$reason" $$log || \
	        { echo "$$case was not refused for its own reason"; tail -5 $$log; exit 1; }; \
	    test ! -e $(METAL_TEST_DIR)/$$case/6_0_edit.odb || { echo "$$case left a database"; exit 1; }; \
	done
	python3 tests/cases/metal_held_net_unrouted.py $(METAL_TEST_DIR)/good/6_0_edit.def \
	    $(METAL_TEST_DIR)/held/6_0_edit.def clknet_leaf_14_core_clk
	cp $(METAL_TEST_DIR)/good/metal_nets.txt $(METAL_TEST_DIR)/good/dont_touch.txt $(METAL_TEST_DIR)/held/
	if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(METAL_TEST_DIR)/work NUM_CORES=$(THREADS) FLOW_VARIANT=metal \
	    run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=metal_route_held \
	    METAL_OUT=$(CURDIR)/$(METAL_TEST_DIR)/held METAL_HOLD=clock METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" \
	    THREADS=$(THREADS) > $(METAL_TEST_DIR)/held.log 2>&1; then \
	    echo "the route step passed a held clock net whose wire changed"; exit 1; fi
	grep "^held nets whose wires changed: 1 clknet_leaf_14_core_clk" $(METAL_TEST_DIR)/held.log
	@echo "metal-change-test: the good list passed, each bad list was refused for its own reason, and the route"
	@echo "step stopped on a held clock net that had lost its wire"
