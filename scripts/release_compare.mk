.PHONY: check-release-outline check-release-outline-test

# RELEASE OUTLINE
# A new release keeps the die, pins, macro places and power grid of release 1.0. The check reads the
# abstract LEF and the routed DEF as they stand and builds nothing, so it runs after make frozen-folder (or the
# layout-handoff of a later release), and for the metal-only change of release 1.4 after make change-folder
# (make change-outline).
RELEASE_REFERENCE ?= flow/release_1_0_outline.txt
RELEASE_LEF ?= $(HANDOFF_BASE)/$(TOP).lef
RELEASE_DEF ?= $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))/6_final.def

check-release-outline:
	python3 scripts/compare_release.py $(RELEASE_LEF) $(RELEASE_DEF) $(RELEASE_REFERENCE)

# Three bad copies, each with one fault: beam_data[5] moved 0.48 um east in the LEF, one steering table
# moved one site (0.054 um) east in the DEF, and the first VDD strap on M5 moved 0.54 um east in the DEF.
# The check must fail on each, and for that fault alone.
RELEASE_BAD := build/flow/tests/release_outline
check-release-outline-test:
	rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	tclsh tests/cases/lef_pin_moved.tcl $(RELEASE_LEF) $(RELEASE_BAD)/pin_moved.lef "beam_data[5]" 0.48
	tclsh tests/cases/macro_moved.tcl $(RELEASE_DEF) $(RELEASE_BAD)/macro_moved.def u_steer_table0.u_ram.u_macro 54 0
	tclsh tests/cases/strap_shifted.tcl $(RELEASE_DEF) $(RELEASE_BAD)/strap_shifted.def VDD M5 540

	if python3 scripts/compare_release.py $(RELEASE_BAD)/pin_moved.lef $(RELEASE_DEF) $(RELEASE_REFERENCE) \
	    > $(RELEASE_BAD)/pin_moved.log 2>&1; then echo "the outline check passed a LEF with a pin moved"; exit 1; fi
	grep "^FAIL: pin beam_data\[5\] on M5 at .* in release 1.0, now on M5 at " $(RELEASE_BAD)/pin_moved.log
	test "$$(grep -c '^FAIL' $(RELEASE_BAD)/pin_moved.log)" = 1

	if python3 scripts/compare_release.py $(RELEASE_LEF) $(RELEASE_BAD)/macro_moved.def $(RELEASE_REFERENCE) \
	    > $(RELEASE_BAD)/macro_moved.log 2>&1; then echo "the outline check passed a DEF with a macro moved"; exit 1; fi
	grep "^FAIL: macro u_steer_table0.u_ram.u_macro .* in release 1.0, now " $(RELEASE_BAD)/macro_moved.log
	test "$$(grep -c '^FAIL' $(RELEASE_BAD)/macro_moved.log)" = 1

	if python3 scripts/compare_release.py $(RELEASE_LEF) $(RELEASE_BAD)/strap_shifted.def $(RELEASE_REFERENCE) \
	    > $(RELEASE_BAD)/strap_shifted.log 2>&1; then echo "the outline check passed a DEF with a strap moved"; exit 1; fi
	grep "^FAIL: VDD M5 straps differ: " $(RELEASE_BAD)/strap_shifted.log
	test "$$(grep -c '^FAIL' $(RELEASE_BAD)/strap_shifted.log)" = 1
	echo "check-release-outline-test: the check failed on all three bad copies, each for its own fault"
