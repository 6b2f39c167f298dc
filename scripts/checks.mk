.PHONY: scan-sim xcheck xcheck-rtl checks-test test-scan-cut test-scan-swap test-scan-spare test-scan-enable test-xcheck-reset \
    test-lane-skew test-slvt-share test-clock-report spare-report spare-report-variant spare-report-test

# NETLIST CHECKS
# The routed netlist and database are the ECO variant's, which is the one handed off.
CHECKS_DIR := $(RATE_BUILD)/checks
ROUTED_DIR ?= $(PNR_WORK)/results/asap7/$(NICKNAME)/eco
ROUTED_NETLIST := $(ROUTED_DIR)/6_final.v
ROUTED_DB := $(ROUTED_DIR)/6_final.odb
CHECKS_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(CHECKS_DIR)/flow

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell
PIN_LEFS := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram7_256x32.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
MACRO_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeregfile_64x64.sv

# The simulator's own command comes from tools/, and a check without it must stop.
need_simulator = $(if $(value simulate),,$(error the make function simulate is missing from tools/tools.mk))

# $(call gate_sim,folder,netlist,bench): cell models and file list for a bench on a netlist
define gate_sim
$(need_simulator)
python3 scripts/gate_models.py $(CELL_MODELS) $(1)/cells.v $(2)
printf '%s\n' $(1)/cells.v $(MACRO_MODELS) $(2) $(3) > $(1)/files.f
endef

# SCAN SHIFT
# Chains are traced in the netlist, and a walking one and a pseudo-random run are then shifted through
# every chain with scan_en and test_mode held at 1 and every clock at 10 ns.
SCAN_DIR := $(CHECKS_DIR)/scan

$(SCAN_DIR)/routed/chains.txt: $(ROUTED_NETLIST) scripts/scan_shift.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/scan_shift.py $< $(@D) --lef $(PIN_LEFS)

scan-sim: $(SCAN_DIR)/routed/chains.txt
	$(call gate_sim,$(SCAN_DIR)/routed,$(ROUTED_NETLIST),$(SCAN_DIR)/routed/scan_shift_tb.sv)
	$(call simulate,$(SCAN_DIR)/routed/files.f,scan_shift_tb,$(SCAN_DIR)/routed/sim.log,$(THREADS)) \
	    || { tail -25 $(SCAN_DIR)/routed/sim.log; exit 1; }
	sed -n '/^chain  clock/,$$p' $(SCAN_DIR)/routed/sim.log | grep -v warning
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/routed/sim.log

# FOUR-STATE
# The RTL and the synthesized netlist start from X, take every reset for a few cycles of each clock and
# run past the first steering commit. The routed netlist is left out, because its scan_out carries the
# last flop of each chain.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
RTL_MODELS := $(wildcard tb/models/*.sv)

# $(call four_state,folder): runs the bench on folder/files.f
define four_state
$(call simulate,$(1)/files.f,xcheck_tb,$(1)/sim.log,$(THREADS)) || { tail -20 $(1)/sim.log; exit 1; }
grep -E "samples failed|beam_valid was|gates watched" $(1)/sim.log
grep -q "^XCHECK PASS" $(1)/sim.log
endef

# The RTL half needs no synthesis, so it also runs alone.
xcheck-rtl:
	$(need_simulator)
	rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	printf '%s\n' $(RTL) $(RTL_MODELS) tb/xcheck_tb.sv > $(XCHECK_DIR)/rtl/files.f
	$(call four_state,$(XCHECK_DIR)/rtl)

xcheck: xcheck-rtl $(NETLIST)
	$(need_simulator)
	rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	$(call gate_sim,$(XCHECK_DIR)/netlist,$(NETLIST),tb/xcheck_tb.sv)
	$(call four_state,$(XCHECK_DIR)/netlist)

# SPARE CELLS
# Spare cells of the routed database by type, clock, unit and cluster, with their reach, ties and keep-outs,
# and the spares that metal-only changes took. A layout that carries such changes names the stage's report
# of each in SPARE_CHANGES (NAME=PATH ...). A variant is read from its own folder, with its own change:
#
#   make spare-report-variant SPARE_VARIANT=build/metal/NAME
SPARE_REPORT := $(LAYOUT_CHECKS)/spare_report.rpt
SPARE_CHANGES ?=
SPARE_LINES := "^(spares take|[0-9]+ of [0-9]+ spares in use|[0-9]+ spares? (is|are) in use, so|farthest logic cell|SPARE REPORT)"

spare-report: $(ROUTED_DB)
	mkdir -p $(dir $(SPARE_REPORT))
	$(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report \
	    CHECK_DESIGN=$(abspath $<) CHECK_CHANGES="$(SPARE_CHANGES)" CHECK_REPORT=$(CURDIR)/$(SPARE_REPORT) \
	    > $(SPARE_REPORT:.rpt=.log) 2>&1 || { grep -E "FAIL|Error" $(SPARE_REPORT:.rpt=.log); exit 1; }
	grep -E $(SPARE_LINES) $(SPARE_REPORT)

SPARE_VARIANT ?=
SPARE_VARIANT_NAME = $(notdir $(patsubst %/,%,$(SPARE_VARIANT)))
SPARE_VARIANT_RESULTS = $(SPARE_VARIANT)/results/asap7/$(TOP)/metal
SPARE_VARIANT_REPORT = $(CHECKS_DIR)/spares/$(SPARE_VARIANT_NAME).rpt

spare-report-variant:
	test -n "$(SPARE_VARIANT_NAME)" || { echo "spare-report-variant needs SPARE_VARIANT=build/metal/NAME"; exit 1; }
	test -f $(SPARE_VARIANT_RESULTS)/6_final.odb -a -f $(SPARE_VARIANT_RESULTS)/metal_edit.rpt \
	    || { echo "$(SPARE_VARIANT) holds no finished metal-only change"; exit 1; }
	mkdir -p $(dir $(SPARE_VARIANT_REPORT))
	$(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl \
	    RUN_LOG_NAME_STEM=spare_report_$(SPARE_VARIANT_NAME) CHECK_DESIGN=$(abspath $(SPARE_VARIANT_RESULTS))/6_final.odb \
	    CHECK_CHANGES="$(SPARE_CHANGES) $(SPARE_VARIANT_NAME)=$(abspath $(SPARE_VARIANT_RESULTS))/metal_edit.rpt" \
	    CHECK_REPORT=$(abspath $(SPARE_VARIANT_REPORT)) > $(SPARE_VARIANT_REPORT:.rpt=.log) 2>&1 \
	    || { grep -E "FAIL|Error" $(SPARE_VARIANT_REPORT:.rpt=.log); exit 1; }
	sed -n '/^used spare/,/ spares in use /p' $(SPARE_VARIANT_REPORT)
	grep -E $(SPARE_LINES) $(SPARE_VARIANT_REPORT)

# BAD INPUTS
# Each test passes only when its check fails on a copy that is broken on purpose, and fails in the
# way that the copy was broken.
TEST_DIR := $(CHECKS_DIR)/tests

checks-test: test-scan-cut test-scan-swap test-scan-spare test-scan-enable test-xcheck-reset test-lane-skew \
    test-slvt-share test-clock-report spare-report-test check-floorplan-test check-release-outline-test \
    metal-change-test

$(TEST_DIR)/scan_%.v: $(ROUTED_NETLIST) $(SCAN_DIR)/routed/chains.txt tests/cases/scan_fault.py
	mkdir -p $(@D)
	python3 tests/cases/scan_fault.py $< $(SCAN_DIR)/routed/chains.txt $@ --fault $*

test-scan-cut: $(TEST_DIR)/scan_cut.v
	rm -rf $(TEST_DIR)/scan_cut && mkdir -p $(TEST_DIR)/scan_cut
	if python3 scripts/scan_shift.py $< $(TEST_DIR)/scan_cut --lef $(PIN_LEFS) > $(TEST_DIR)/scan_cut.log; then \
	    echo "the scan trace passed a chain tied low in the middle"; exit 1; fi
	grep "^chain 9: link 1'b0 is constant" $(TEST_DIR)/scan_cut.log

test-scan-swap: $(TEST_DIR)/scan_swap.v
	rm -rf $(TEST_DIR)/scan_swap && mkdir -p $(TEST_DIR)/scan_swap
	if python3 scripts/scan_shift.py $< $(TEST_DIR)/scan_swap --lef $(PIN_LEFS) > $(TEST_DIR)/scan_swap.log; then \
	    echo "the scan trace passed two crossed chains"; exit 1; fi
	grep -E "^chain (6|9): reaches scan_in\[(9|6)\]" $(TEST_DIR)/scan_swap.log

test-scan-spare: $(TEST_DIR)/scan_spare.v
	rm -rf $(TEST_DIR)/scan_spare && mkdir -p $(TEST_DIR)/scan_spare
	if python3 scripts/scan_shift.py $< $(TEST_DIR)/scan_spare --lef $(PIN_LEFS) > $(TEST_DIR)/scan_spare.log; then \
	    echo "the scan trace passed a spare flop in a chain"; exit 1; fi
	grep "^chain 9 reaches the spare flop spare_ctrl_sdfhx1_0$$" $(TEST_DIR)/scan_spare.log

# The chain still traces, so only the shift itself can find the flop that captures.
test-scan-enable: $(TEST_DIR)/scan_enable.v
	rm -rf $(TEST_DIR)/scan_enable && mkdir -p $(TEST_DIR)/scan_enable
	python3 scripts/scan_shift.py $< $(TEST_DIR)/scan_enable --lef $(PIN_LEFS) > $(TEST_DIR)/scan_enable.log
	$(call gate_sim,$(TEST_DIR)/scan_enable,$<,$(TEST_DIR)/scan_enable/scan_shift_tb.sv)
	if $(call simulate,$(TEST_DIR)/scan_enable/files.f,scan_shift_tb,$(TEST_DIR)/scan_enable/sim.log,$(THREADS)); \
	    then echo "the scan shift passed a flop with its scan enable tied low"; exit 1; fi
	grep -E "^ +9  core_clk .*FAIL$$" $(TEST_DIR)/scan_enable/sim.log
	! grep -E "^ +([0-8]|1[0-5])  .*FAIL$$" $(TEST_DIR)/scan_enable/sim.log

test-xcheck-reset: tests/cases/fill_count_no_reset.patch
	$(need_simulator)
	rm -rf $(TEST_DIR)/no_reset && mkdir -p $(TEST_DIR)/no_reset
	cp -r rtl $(TEST_DIR)/no_reset/
	patch -s -d $(TEST_DIR)/no_reset -p1 < $<
	printf '%s\n' $(addprefix $(TEST_DIR)/no_reset/,$(BASE_RTL)) $(RTL_MODELS) tb/xcheck_tb.sv \
	    > $(TEST_DIR)/no_reset/files.f
	if $(call simulate,$(TEST_DIR)/no_reset/files.f,xcheck_tb,$(TEST_DIR)/no_reset/sim.log,$(THREADS)); then \
	    echo "the four-state check passed a lane fill counter without reset"; exit 1; fi
	grep "beam_valid unknown, first failure" $(TEST_DIR)/no_reset/sim.log

# Layout copies are made from the routed database, and the checks then read the copy without
# parasitics, so its wires are estimated from the new placement.
$(TEST_DIR)/%.odb: $(ROUTED_DB) tests/cases/%.tcl
	mkdir -p $(@D)
	$(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/$*.tcl RUN_LOG_NAME_STEM=$* \
	    CASE_INPUT=$(abspath $<) CASE_OUTPUT=$(abspath $@) > $(TEST_DIR)/$*.log 2>&1 \
	    || { tail -5 $(TEST_DIR)/$*.log; exit 1; }
	grep FLW $(TEST_DIR)/$*.log

# The data input buffer of rx_data1[5] stands 110 um from its pin.
test-lane-skew: $(TEST_DIR)/data_buffer_moved.odb
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/lane_skew.tcl RUN_LOG_NAME_STEM=lane_skew_bad \
	    CHECK_DESIGN=$(abspath $<) CHECK_SDC=$(CURDIR)/sdc/saury_ttd_func.sdc \
	    CHECK_REPORT=$(abspath $(TEST_DIR)/lane_skew.rpt) > $(TEST_DIR)/lane_skew.log 2>&1; then \
	    echo "the lane skew check passed a data buffer far from its pin"; exit 1; fi
	grep -E "^lane 1 at (SS|FF): .*FAIL$$" $(TEST_DIR)/lane_skew.rpt
	! grep -E "^lane [023] at .*FAIL" $(TEST_DIR)/lane_skew.rpt

# A third of the cells are SLVT.
test-slvt-share: $(TEST_DIR)/every_third_slvt.odb
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share_bad \
	    CHECK_DESIGN=$(abspath $<) CHECK_REPORT=$(abspath $(TEST_DIR)/slvt_share.rpt) \
	    > $(TEST_DIR)/slvt_share.log 2>&1; then \
	    echo "the SLVT share check passed a third of the cells at SLVT"; exit 1; fi
	grep -E "^SLVT share 3[0-9]\.[0-9]+% .*: FAIL$$" $(TEST_DIR)/slvt_share.rpt

# The fullest core_clk leaf buffer stands 120 um from its flops.
test-clock-report: $(TEST_DIR)/clock_leaf_moved.odb
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_bad \
	    CHECK_DESIGN=$(abspath $<) CHECK_SDC=$(CURDIR)/sdc/saury_ttd_func.sdc \
	    CHECK_REPORT=$(abspath $(TEST_DIR)/clock_report.rpt) > $(TEST_DIR)/clock_report.log 2>&1; then \
	    echo "the clock tree report passed a leaf buffer far from its flops"; exit 1; fi
	grep -E "^core_clk +registers .*FAIL$$" $(TEST_DIR)/clock_report.rpt

# The full cluster farthest from its neighbours is deleted, which leaves logic beyond reach, and so is the
# small cluster of channel 3. A used spare is counted as free where a spare buffer drives a logic gate
# while its input stays tied and no change names it. The stage's first step makes the rehearsal's edit on
# the release, and its report given with the release itself names two spares that are unused there. Each
# case must fail on its own rule alone, and the edited database with its report must pass.
spare-report-test: $(TEST_DIR)/spare_cluster_removed.odb $(TEST_DIR)/spare_channel_removed.odb \
    $(TEST_DIR)/spare_drives_logic.odb $(TEST_DIR)/spare_edit/metal_edit.rpt
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_cluster \
	    CHECK_DESIGN=$(abspath $<) CHECK_REPORT=$(abspath $(TEST_DIR)/spare_cluster_removed.rpt) \
	    > $(TEST_DIR)/spare_report_cluster.log 2>&1; then \
	    echo "the spare report passed a design with a full cluster deleted"; exit 1; fi
	grep -E "^FAIL: .* the nearest complete full cluster, over 20.0 um$$" $(TEST_DIR)/spare_cluster_removed.rpt
	test "$$(grep -c '^FAIL:' $(TEST_DIR)/spare_cluster_removed.rpt)" = 1
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_channel \
	    CHECK_DESIGN=$(abspath $(word 2,$^)) CHECK_REPORT=$(abspath $(TEST_DIR)/spare_channel_removed.rpt) \
	    > $(TEST_DIR)/spare_report_channel.log 2>&1; then \
	    echo "the spare report passed a channel without its small cluster"; exit 1; fi
	grep -E "^FAIL: channel 3 \(.*\) holds no small cluster$$" $(TEST_DIR)/spare_channel_removed.rpt
	test "$$(grep -c '^FAIL:' $(TEST_DIR)/spare_channel_removed.rpt)" = 1
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_drives \
	    CHECK_DESIGN=$(abspath $(word 3,$^)) CHECK_REPORT=$(abspath $(TEST_DIR)/spare_drives_logic.rpt) \
	    > $(TEST_DIR)/spare_report_drives.log 2>&1; then \
	    echo "the spare report counted a spare that drives logic as free"; exit 1; fi
	grep -E "^FAIL: spare_ctrl_bufx2_0 is in use \(Y drives case_spare_load\) but no change report names it$$" \
	    $(TEST_DIR)/spare_drives_logic.rpt
	test "$$(grep -c '^FAIL:' $(TEST_DIR)/spare_drives_logic.rpt)" = 1
	if $(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_named \
	    CHECK_DESIGN=$(abspath $(ROUTED_DB)) CHECK_CHANGES="inverter_pair=$(abspath $(word 4,$^))" \
	    CHECK_REPORT=$(abspath $(TEST_DIR)/spare_named_unused.rpt) > $(TEST_DIR)/spare_report_named.log 2>&1; then \
	    echo "the spare report passed a change whose spares are unused"; exit 1; fi
	test "$$(grep -cE '^FAIL: change inverter_pair takes spare_ch2_invx2_[01] \(inv_[ab]\), but the database shows it unused$$' \
	    $(TEST_DIR)/spare_named_unused.rpt)" = 2
	test "$$(grep -c '^FAIL:' $(TEST_DIR)/spare_named_unused.rpt)" = 2
	$(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_edit \
	    CHECK_DESIGN=$(abspath $(TEST_DIR)/spare_edit/6_0_edit.odb) CHECK_CHANGES="inverter_pair=$(abspath $(word 4,$^))" \
	    CHECK_REPORT=$(abspath $(TEST_DIR)/spare_edit.rpt) > $(TEST_DIR)/spare_report_edit.log 2>&1 \
	    || { grep FAIL $(TEST_DIR)/spare_edit.rpt; echo "the spare report failed the edited release"; exit 1; }
	test "$$(grep -cE '^spare_ch2_invx2_[01] +spare_ch2 +INVx2 +- +inverter_pair +inv_[ab]$$' $(TEST_DIR)/spare_edit.rpt)" = 2

$(TEST_DIR)/spare_edit/metal_edit.rpt: $(ROUTED_DB) flow/metal_edit.tcl flow/spare_state.tcl \
    tests/cases/metal_inverter_pair.edits
	rm -rf $(@D) && mkdir -p $(@D)
	$(CHECKS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=spare_edit \
	    METAL_START=$(abspath $<) METAL_EDITS=$(CURDIR)/tests/cases/metal_inverter_pair.edits \
	    METAL_OUT=$(abspath $(@D)) > $(TEST_DIR)/spare_edit.log 2>&1 || { tail -5 $(TEST_DIR)/spare_edit.log; exit 1; }
