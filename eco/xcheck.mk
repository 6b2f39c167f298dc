# FOUR-STATE CHECK OF THE METAL-ONLY CHANGE
# The hand-made logic of the change exists only in the variant's routed netlist, so the bench of make
# xcheck runs there. scan_out is left out, because it carries the last flop of each chain. The flops that
# the stage took, as its report names them, must be known at every core edge after core reset.
.PHONY: change-xcheck change-xcheck-test
CHANGE_XCHECK_DIR := build/eco/xcheck
CHANGE_XCHECK_NETLIST ?= $(CHANGE_RESULTS)/6_final.v
CHANGE_XCHECK_REPORT ?= $(dir $(CHANGE_XCHECK_NETLIST))metal_edit.rpt
CHANGE_XCHECK_BENCH := tb/xcheck_tb.sv eco/xcheck_routed.sv
CHANGE_XCHECK_LINES := "samples failed|left out|beam_valid was|watched|clocked"

# $(call change_flops,report,list): the flops of the report's table of chosen spares, one a line
define change_flops
awk '/^label +spare +type +domain/ { table = 1; next } \
    table && NF == 0 { exit } \
    table && NF != 6 { print "unparsed line " FNR " of $(1): " $$0; bad = 1 } \
    table && $$3 ~ /^(SDF|DFF)/ { print $$2 > "$(2)" } \
    END { if (!table) print "no table of chosen spares in $(1)"; exit bad || !table }' $(1)
test -s $(2) || { echo "$(1) names no flop"; exit 1; }
endef

# $(call change_four_state,folder): the bench on folder/files.f, judging the flops of folder/flops.txt
change_four_state = $(call simulate,$(1)/files.f,xcheck_tb,$(1)/sim.log,$(THREADS),\
    +skip_scan_out +known_flops=$$(paste -sd, $(1)/flops.txt))

change-xcheck: $(CHANGE_XCHECK_NETLIST) $(CHANGE_XCHECK_REPORT)
	$(need_simulator)
	rm -rf $(CHANGE_XCHECK_DIR) && mkdir -p $(CHANGE_XCHECK_DIR)
	$(call change_flops,$(CHANGE_XCHECK_REPORT),$(CHANGE_XCHECK_DIR)/flops.txt)
	$(call gate_sim,$(CHANGE_XCHECK_DIR),$(CHANGE_XCHECK_NETLIST),$(CHANGE_XCHECK_BENCH))
	$(call change_four_state,$(CHANGE_XCHECK_DIR)) || { tail -20 $(CHANGE_XCHECK_DIR)/sim.log; exit 1; }
	grep -E $(CHANGE_XCHECK_LINES) $(CHANGE_XCHECK_DIR)/sim.log
	grep -q "^XCHECK PASS" $(CHANGE_XCHECK_DIR)/sim.log

# PLANTED FAULT
# The edit list with next0's hold term taken from !(table_we & table_write_done) before the AND gate
# that adds rst_n (_1122_, input A of u_tracker.u_fit._05246_, whose output is _01327_). In core reset
# flop0 then loads its own unknown state, until the first commit loads it. The edit step alone makes the
# database, without routing, and the run must fail on that flop, with no other fault than the STATUS
# answer that carries it.
CHANGE_XCHECK_TEST := build/eco/xcheck_test
CHANGE_XCHECK_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(CHANGE_XCHECK_TEST)/flow
CHANGE_XCHECK_HOLD := connect next0/B1 u_tracker.u_fit._01327_
CHANGE_XCHECK_FAULT := connect next0/B1 _1122_

change-xcheck-test: $(ECO_RESULTS)/6_final.odb $(CHANGE_EDITS) flow/metal_edit.tcl flow/spare_state.tcl \
    eco/xcheck_netlist.tcl
	$(need_simulator)
	rm -rf $(CHANGE_XCHECK_TEST) && mkdir -p $(CHANGE_XCHECK_TEST)
	sed 's|^$(CHANGE_XCHECK_HOLD)$$|$(CHANGE_XCHECK_FAULT)|' $(CHANGE_EDITS) > $(CHANGE_XCHECK_TEST)/no_reset.edits
	test "$$(diff $(CHANGE_EDITS) $(CHANGE_XCHECK_TEST)/no_reset.edits | grep -c '^>')" = 1 \
	    || { echo "$(CHANGE_EDITS) holds no line '$(CHANGE_XCHECK_HOLD)'"; exit 1; }
	$(CHANGE_XCHECK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=metal_edit_no_reset \
	    METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(abspath $(CHANGE_XCHECK_TEST))/no_reset.edits \
	    METAL_OUT=$(abspath $(CHANGE_XCHECK_TEST))/edit > $(CHANGE_XCHECK_TEST)/edit.log 2>&1 \
	    || { tail -5 $(CHANGE_XCHECK_TEST)/edit.log; exit 1; }
	$(CHANGE_XCHECK_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/xcheck_netlist.tcl RUN_LOG_NAME_STEM=netlist_no_reset \
	    NETLIST_DB=$(abspath $(CHANGE_XCHECK_TEST))/edit/6_0_edit.odb \
	    NETLIST_OUT=$(abspath $(CHANGE_XCHECK_TEST))/no_reset.v > $(CHANGE_XCHECK_TEST)/netlist.log 2>&1 \
	    || { tail -5 $(CHANGE_XCHECK_TEST)/netlist.log; exit 1; }
	$(call change_flops,$(CHANGE_XCHECK_TEST)/edit/metal_edit.rpt,$(CHANGE_XCHECK_TEST)/flops.txt)
	$(call gate_sim,$(CHANGE_XCHECK_TEST),$(CHANGE_XCHECK_TEST)/no_reset.v,$(CHANGE_XCHECK_BENCH))
	if $(call change_four_state,$(CHANGE_XCHECK_TEST)); then \
	    echo "the four-state check passed flop0 without its reset term"; exit 1; fi
	grep -E $(CHANGE_XCHECK_LINES) $(CHANGE_XCHECK_TEST)/sim.log
	grep "XCHECK FAIL" $(CHANGE_XCHECK_TEST)/sim.log
	flop=$$(awk '$$1 == "flop0" { print $$2 }' $(CHANGE_XCHECK_TEST)/edit/metal_edit.rpt); \
	test -n "$$flop" || { echo "the stage's report names no flop0"; exit 1; }; \
	grep -E ": $$flop unknown, first failure$$" $(CHANGE_XCHECK_TEST)/sim.log \
	    && grep -qE "^$$flop: [1-9][0-9]* of [0-9]+ samples failed$$" $(CHANGE_XCHECK_TEST)/sim.log \
	    && ! grep -E ": [1-9][0-9]* of [0-9]+ samples failed$$" $(CHANGE_XCHECK_TEST)/sim.log \
	        | grep -vE "^($$flop|ring_out_data):"
