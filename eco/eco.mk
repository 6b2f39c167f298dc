# FUNCTIONAL CHANGE IN METAL ALONE: STATUS.lane_tracked AND THE METAL REVISION
# The frozen design (rtl/, tb/ and the flow) stays as it is, so that make rebuilds release 1.3's layout.
# The change is a set of patches in eco/, applied to copies in build/eco/src:
#   eco/rtl.patch        the RTL: four registers beside commit_index in the fit, the STATUS and ID read terms
#   eco/bench.patch      the testbench's copy, which predicts and checks the field and the ID
#   eco/pin_bench.patch  a second copy of the locked bench whose only change is the expected ID
# and build/eco/design.json describes the changed design with the patched RTL and bench.
.PHONY: change-src change-synth
CHANGE_NAME := lane_tracked
CHANGE_DIR := build/eco
CHANGE_SRC := $(CHANGE_DIR)/src
CHANGE_PIN := $(CHANGE_DIR)/pin
CHANGE_RTL := $(addprefix $(CHANGE_SRC)/,$(BASE_RTL))
CHANGE_DESIGN := $(CHANGE_DIR)/design.json
CHANGE_PATCH = patch -s -F 0 -p1 --no-backup-if-mismatch -d

change-src: $(CHANGE_DESIGN)
$(CHANGE_DESIGN): $(BASE_RTL) $(wildcard tb/*.sv) eco/rtl.patch eco/bench.patch eco/pin_bench.patch design.json \
    scripts/eco_design.py
	rm -rf $(CHANGE_SRC) $(CHANGE_PIN) && mkdir -p $(CHANGE_SRC) $(CHANGE_PIN)
	cp -r rtl tb $(CHANGE_SRC)/
	$(CHANGE_PATCH) $(CHANGE_SRC) < eco/rtl.patch
	$(CHANGE_PATCH) $(CHANGE_SRC) < eco/bench.patch
	cp -r tb $(CHANGE_PIN)/
	$(CHANGE_PATCH) $(CHANGE_PIN) < eco/pin_bench.patch
	python3 scripts/eco_design.py design.json $(CHANGE_SRC) $@
$(CHANGE_RTL): $(CHANGE_DESIGN)

# THE ZERO-VECTOR MEND
# eco/zero_vector.patch on release 1.4's RTL is the function of releases 1.7 and 2.2, which the grade and the
# compact outline build: a zero adjacent-bin or derotated sum makes its lane weak. The bench is release 1.4's
# patched copy. build/mend/design.json describes it at 1.125 GHz, the grade's design.json at 1.25 GHz.
.PHONY: mend-src
MEND_DIR := build/mend
MEND_SRC := $(MEND_DIR)/src
MEND_RTL := $(addprefix $(MEND_SRC)/,$(BASE_RTL))
MEND_DESIGN := $(MEND_DIR)/design.json

mend-src: $(MEND_DESIGN)
$(MEND_DESIGN): $(CHANGE_DESIGN) eco/zero_vector.patch
	rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	cp -r $(CHANGE_SRC)/rtl $(CHANGE_SRC)/tb $(MEND_SRC)/
	$(CHANGE_PATCH) $(MEND_SRC) < eco/zero_vector.patch
	python3 scripts/eco_design.py design.json $(MEND_SRC) $@
$(MEND_RTL): $(MEND_DESIGN)

# The patched RTL, synthesized as the base is: files.synth of the change's sign-off.
CHANGE_SYNTH := $(CHANGE_DIR)/synth
CHANGE_NETLIST := $(CHANGE_SYNTH)/$(TOP).v
$(eval $(call hash_rule,change_synth,$(BASE_RTL) eco/rtl.patch $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_EFFORT)))

change-synth: $(CHANGE_NETLIST)
$(CHANGE_NETLIST): $(STAMPS)/change_synth.hash | $(CHANGE_DESIGN)
	rm -rf $(CHANGE_SYNTH) && mkdir -p $(CHANGE_SYNTH)
	$(call synthesize,$(TOP),$(CHANGE_RTL),sdc/saury_ttd_flow.sdc,$(CHANGE_SYNTH),$(THREADS))
	grep -E "FLOW-040|cells|registers|area" $(CHANGE_SYNTH)/results.txt $(CHANGE_SYNTH)/synth.log | head -8

# THE METAL-ONLY CHANGE
# eco/lane_tracked.edits on release 1.3's routed database, through the metal-only stage in its own folder.
# The stage reruns when the release's layout, the edit list or the stage's scripts change in content.
.PHONY: change-layout change-equivalence change-edit-equivalence
CHANGE_EDITS := eco/lane_tracked.edits
CHANGE_WORK := build/metal/$(CHANGE_NAME)
CHANGE_RESULTS := $(CHANGE_WORK)/results/asap7/$(TOP)/metal
$(eval $(call hash_rule,change_layout,$(ECO_RESULTS)/6_final.def $(CHANGE_EDITS) flow/metal_edit.tcl \
    flow/metal_route.tcl flow/metal.mk tools/metal.mk flow/config.mk,$(PNR_VERSION) $(THREADS)))

change-layout: $(CHANGE_RESULTS)/6_final.def
$(CHANGE_RESULTS)/6_final.def: $(STAMPS)/change_layout.hash
	$(MAKE) --no-print-directory metal-change METAL_NAME=$(CHANGE_NAME) METAL_EDITS=$(CHANGE_EDITS) METAL_HOLD=clock \
	    THREADS=$(THREADS)

# EQUIVALENCE OF THE CHANGE
# The variant's routed netlist against the patched RTL, with release 1.3's synthesis stages as hints, and
# the edit step's database alone, before any routing, with the patched RTL's. Neither has given an answer:
# both end undecided (exit 2), with about 200 registers of the patched RTL that the checker pairs with
# none, so they are not part of change-checks, and sign-off's equiv and rtl checks prove the variant.
CHANGE_EQUIV_DIR := $(CHANGE_DIR)/equivalence
$(CHANGE_DIR)/equivalence_%/in/net.v: | $(CHANGE_NETLIST)
	rm -rf $(CHANGE_DIR)/equivalence_$* && mkdir -p $(@D)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=netlist_change_$* \
	    NETLIST_DB=$(abspath $(CHANGE_EQUIV_DB)) NETLIST_OUT=$(abspath $@) > $(CHANGE_DIR)/netlist_$*.log

change-equivalence: $(CHANGE_RESULTS)/6_final.def $(CHANGE_NETLIST)
	rm -rf $(CHANGE_DIR)/equivalence_routed
	$(MAKE) --no-print-directory $(CHANGE_DIR)/equivalence_routed/in/net.v CHANGE_EQUIV_DB=$(CHANGE_RESULTS)/6_final.odb
	$(call equivalence,$(TOP),$(CHANGE_RTL),$(CHANGE_DIR)/equivalence_routed,$(CLOCKS),$(THREADS),$(SYNTH_DIR)/stages)

CHANGE_EDIT_DB ?= $(CHANGE_DIR)/edit/6_0_edit.odb
change-edit-equivalence: $(CHANGE_NETLIST)
	rm -rf $(CHANGE_DIR)/edit $(CHANGE_DIR)/equivalence_edit
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_edit.tcl RUN_LOG_NAME_STEM=metal_edit_change \
	    METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(abspath $(CHANGE_EDITS)) \
	    METAL_OUT=$(abspath $(CHANGE_DIR)/edit) > $(CHANGE_DIR)/edit.log 2>&1 || { tail -5 $(CHANGE_DIR)/edit.log; exit 1; }
	$(MAKE) --no-print-directory $(CHANGE_DIR)/equivalence_edit/in/net.v CHANGE_EQUIV_DB=$(CHANGE_EDIT_DB)
	$(call equivalence,$(TOP),$(CHANGE_RTL),$(CHANGE_DIR)/equivalence_edit,$(CLOCKS),$(THREADS),$(CHANGE_SYNTH)/stages)

# VIEWS AND REPORTS OF THE CHANGE
# The metal-only stage starts its work folder afresh, so views and reports that are missing are made again.
.PHONY: change-views change-timing change-spare-report change-reports change-folder change-outline change-scan-sim \
    change-handoff-compare picture \
    change-checks change-signoff
CHANGE_VIEWS := $(CHANGE_WORK)/views
CHANGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(CHANGE_WORK) NUM_CORES=$(THREADS) FLOW_VARIANT=metal
CHANGE_CHECKS := $(CHANGE_WORK)/checks

change-views: $(CHANGE_VIEWS)/$(TOP)_fast.spef
$(CHANGE_VIEWS)/$(TOP)_fast.spef: $(CHANGE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory metal-checks METAL_NAME=$(CHANGE_NAME) THREADS=$(THREADS)

# Every net that the edit list made or reconnected, at SS and at FF with the views' parasitics, setup and
# hold, one corner a session.
change-timing: $(CHANGE_VIEWS)/$(TOP)_fast.spef
	for corner in slow fast; do \
	    $(CHANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/metal_timing.tcl \
	        RUN_LOG_NAME_STEM=metal_timing_$$corner CHECK_CORNER=$$corner \
	        CHECK_DESIGN=$(abspath $(CHANGE_RESULTS))/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_func.sdc \
	        CHECK_SPEF=$(abspath $(CHANGE_VIEWS))/$(TOP)_$$corner.spef \
	        CHECK_NETS=$(abspath $(CHANGE_RESULTS))/metal_nets.txt \
	        CHECK_REPORT=$(abspath $(CHANGE_CHECKS))/metal_timing_$$corner.rpt > /dev/null || exit 1; \
	    grep -E "^(worst|nets without|METAL TIMING)" $(CHANGE_CHECKS)/metal_timing_$$corner.rpt; \
	done

change-spare-report: $(CHANGE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory spare-report-variant SPARE_VARIANT=$(CHANGE_WORK) THREADS=$(THREADS)

# The clock and lane skew reports of the change against release 1.3's. The clock nets are held, so only
# coupling to the new wires can move them: every line that differs is printed, and each report must pass
# on its own limits.
change-reports: change-views
	for report in clock_tree.rpt clock_tree_fast.rpt lane_skew.rpt; do \
	    test -s $(CHANGE_CHECKS)/$$report || { echo "no $(CHANGE_CHECKS)/$$report"; exit 1; }; \
	    test -s build/backend/checks/$$report || { echo "no build/backend/checks/$$report"; exit 1; }; \
	    if diff build/backend/checks/$$report $(CHANGE_CHECKS)/$$report > $(CHANGE_CHECKS)/$$report.diff; then \
	        echo "$$report: the same as release 1.3's"; \
	    else \
	        echo "$$report: $$(grep -c '^>' $(CHANGE_CHECKS)/$$report.diff) lines differ from release 1.3's"; \
	        cat $(CHANGE_CHECKS)/$$report.diff; \
	    fi; \
	    if grep -w FAIL $(CHANGE_CHECKS)/$$report; then echo "$$report fails on the change"; exit 1; fi; \
	done

# Release 1.4's views, which no top reads (release 1.7 replaces it), in a folder like a hand-off's, for the
# checks that compare them with release 1.3's.
CHANGE_FOLDER := build/frozen/$(TOP)_1_4
change-folder: change-views change-spare-report
	$(call handoff_folder,$(CHANGE_VIEWS),$(CHANGE_RESULTS)/6_final.odb,$(CHANGE_CHECKS)/lane_skew.rpt,$(CHANGE_FOLDER))

# Die, pins, macros and grid of the change against release 1.0's record, as for every release.
change-outline: change-folder
	$(MAKE) --no-print-directory check-release-outline RELEASE_LEF=$(CHANGE_FOLDER)/$(TOP).lef \
	    RELEASE_DEF=$(CHANGE_RESULTS)/6_final.def

# Scan shift through every chain of the change's routed netlist, which must trace the chains of 1.3.
change-scan-sim: $(CHANGE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-sim ROUTED_DIR=$(CHANGE_RESULTS) CHECKS_DIR=$(CHANGE_DIR)/checks THREADS=$(THREADS)
	test -s build/checks/scan/routed/chains.txt || $(MAKE) --no-print-directory build/checks/scan/routed/chains.txt
	cmp build/checks/scan/routed/chains.txt $(CHANGE_DIR)/checks/scan/routed/chains.txt
	echo "change-scan-sim: the change's chains are those of release 1.3"

# CHECKS AND SIGN-OFF OF THE CHANGE
# The change's own sign-off configuration takes the patched RTL and bench, the resynthesized netlist and the
# variant's layout, and [frozen] holds the variant to release 1.3's base layers. Its run has a folder of
# its own, since both configurations carry the design's name.
CHANGE_SIGNOFF := $(CHANGE_DIR)/signoff
change-checks: change-folder change-timing change-scan-sim change-outline change-reports \
    change-handoff-compare change-locked-bench change-bench-test change-xcheck change-xcheck-test \
    change-pin-compare change-pin-compare-test

change-signoff: change-checks $(CHANGE_NETLIST) $(CHANGE_DESIGN)
	signoff run signoff/$(TOP)_lane_tracked.toml --out $(CHANGE_SIGNOFF)

# LAYOUT PICTURE
# doc/layout.png from the change's final DEF, with the spares that it took in red.
picture: $(CHANGE_RESULTS)/6_final.def
	python3 scripts/layout_image.py $< doc/layout.png 720 --used $(CHANGE_RESULTS)/metal_edit.rpt \
	    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

# The views of the change against release 1.3's, which make frozen-folder writes (make signoff makes them
# first): the pin order and constraints must be the same files
# and the abstract the same pins, shapes and obstructions (the writer lists the supply pins in another
# order once the design has been read from DEF); the views that carry the new wiring are named.
change-handoff-compare: change-folder
	test -d $(HANDOFF_BASE) || { echo "no $(HANDOFF_BASE): make frozen-folder writes release 1.3's views"; exit 1; }
	python3 scripts/lef_compare.py $(HANDOFF_BASE)/$(TOP).lef $(CHANGE_FOLDER)/$(TOP).lef
	for file in $(TOP)_pin_order.txt $(TOP)_func.sdc $(TOP)_shift.sdc; do \
	    cmp $(HANDOFF_BASE)/$$file $(CHANGE_FOLDER)/$$file || { echo "$$file differs from release 1.3's"; exit 1; }; \
	    echo "$$file: the same as release 1.3's"; \
	done
	for file in $(TOP).gds $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef $(notdir $(call models,$(CHANGE_FOLDER))) \
	    $(TOP)_lane_capture_skew.rpt; do \
	    if cmp -s $(HANDOFF_BASE)/$$file $(CHANGE_FOLDER)/$$file; then echo "$$file: the same as release 1.3's"; \
	    else echo "$$file: rebuilt, differs from release 1.3's"; fi; \
	done
