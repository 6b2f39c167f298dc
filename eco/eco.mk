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
CHANGE_RTL := $(addprefix $(CHANGE_SRC)/,$(RTL))
CHANGE_DESIGN := $(CHANGE_DIR)/design.json
CHANGE_PATCH = patch -s -F 0 -p1 --no-backup-if-mismatch -d

change-src: $(CHANGE_DESIGN)
$(CHANGE_DESIGN): $(RTL) $(wildcard tb/*.sv) eco/rtl.patch eco/bench.patch eco/pin_bench.patch design.json \
    scripts/eco_design.py
	rm -rf $(CHANGE_SRC) $(CHANGE_PIN) && mkdir -p $(CHANGE_SRC) $(CHANGE_PIN)
	cp -r rtl tb $(CHANGE_SRC)/
	$(CHANGE_PATCH) $(CHANGE_SRC) < eco/rtl.patch
	$(CHANGE_PATCH) $(CHANGE_SRC) < eco/bench.patch
	cp -r tb $(CHANGE_PIN)/
	$(CHANGE_PATCH) $(CHANGE_PIN) < eco/pin_bench.patch
	python3 scripts/eco_design.py design.json $(CHANGE_SRC) $@
$(CHANGE_RTL): $(CHANGE_DESIGN)

# The patched RTL, synthesized as the base is: files.synth of the change's sign-off.
CHANGE_SYNTH := $(CHANGE_DIR)/synth
CHANGE_NETLIST := $(CHANGE_SYNTH)/$(TOP).v
$(eval $(call hash_rule,change_synth,$(RTL) eco/rtl.patch $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_EFFORT)))

change-synth: $(CHANGE_NETLIST)
$(CHANGE_NETLIST): $(STAMPS)/change_synth.hash | $(CHANGE_DESIGN)
	rm -rf $(CHANGE_SYNTH) && mkdir -p $(CHANGE_SYNTH)
	$(call synthesize,$(TOP),$(CHANGE_RTL),sdc/saury_ttd_flow.sdc,$(CHANGE_SYNTH),$(THREADS))
	grep -E "FLOW-040|cells|registers|area" $(CHANGE_SYNTH)/results.txt $(CHANGE_SYNTH)/synth.log | head -8
