# RELEASE 2.2: THE COMPACT DERIVATIVE
# Release 1.7's synthesized netlist laid out again by the same scripts in a core of the same width and
# 10.80 um less depth (OUTLINE=compact, see the Makefile and flow/config.mk), in build/compact. These targets
# build, check, hand off and sign it off at both clock rates from a call of the 1.125 GHz grade.
.PHONY: compact-layout compact-floorplan compact-floorplan-test compact-placement-density compact-checks \
    compact-rate-checks compact-handoff-compare compact-handoff-periods compact-acceptance compact-signoff \
    compact-rate-signoff compact-picture compact-congestion

COMPACT_DIR := build/compact
COMPACT_HANDOFF := build/handoff/$(TOP)_2_2
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=1250 OUTLINE=compact THREADS=$(THREADS)
COMPACT_PNR := $(COMPACT_DIR)/pnr/results/asap7/$(TOP)_compact
COMPACT_CHECKS := $(COMPACT_DIR)/backend/checks
COMPACT_TESTS := $(COMPACT_DIR)/tests

compact-layout:
	$(COMPACT_MAKE) final

# FLOORPLAN
# Utilization at the floorplan within half a point of 60% and the aspect, then every floorplan rule on the
# placed database. The base's floorplan, at 54.75%, must fail the derivative's outline check.
compact-floorplan:
	$(COMPACT_MAKE) check-floorplan

compact-floorplan-test:
	mkdir -p $(COMPACT_TESTS)
	if $(COMPACT_MAKE) -s compact-outline-run OUTLINE_DB=$(CURDIR)/$(GRADE_DIR)/pnr/results/asap7/$(TOP)_1250/base/2_1_floorplan.odb \
	    > $(COMPACT_TESTS)/outline_base.log 2>&1; then echo "the derivative's outline check passed the base's floorplan"; exit 1; fi
	grep -E "^FAIL: utilization 54\.[0-9]+% is not within half a point of 60%$$" $(COMPACT_TESTS)/outline_base.log
	test "$$(grep -c '^FAIL' $(COMPACT_TESTS)/outline_base.log)" = 1
	echo "compact-floorplan-test: the outline check failed on the base's floorplan, for its utilization"

compact-outline-run:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_outline_test \
	    CHECK_DB=$(OUTLINE_DB) CHECK_STAGE=floorplan

# DENSITY AT GLOBAL PLACEMENT
# The region report on the global placement, before the tracking guides are dropped and before any repair:
# the tracking section at most 80%, the release's bar, and every region at most 85%. At a bar of 65% the
# same report must fail on the tracking section alone.
COMPACT_GP_REPORT := $(COMPACT_CHECKS)/region_density_gp.rpt
compact-placement-density:
	mkdir -p $(COMPACT_CHECKS) $(COMPACT_TESTS)
	$(COMPACT_MAKE) -s compact-density-run DENSITY_REPORT=$(COMPACT_GP_REPORT) TRACKING_BAR=0.80 \
	    > $(COMPACT_GP_REPORT:.rpt=.log) 2>&1 || { tail -15 $(COMPACT_GP_REPORT:.rpt=.log); exit 1; }
	grep -E "^(tracking|bars|REGION)" $(COMPACT_GP_REPORT)
	if $(COMPACT_MAKE) -s compact-density-run DENSITY_REPORT=$(COMPACT_TESTS)/region_density_gp_65.rpt TRACKING_BAR=0.65 \
	    > $(COMPACT_TESTS)/region_density_gp_65.log 2>&1; then echo "the placement density passed at a 65% bar"; exit 1; fi
	grep -E "^tracking .* FAIL$$" $(COMPACT_TESTS)/region_density_gp_65.rpt
	test "$$(grep -c ' FAIL$$' $(COMPACT_TESTS)/region_density_gp_65.rpt)" = 1

compact-density-run:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(DENSITY_REPORT))) \
	    CHECK_DB=$(RESULTS)/3_3_place_gp.odb TRACKING_LIMIT=$(TRACKING_BAR) > /dev/null; status=$$?; \
	grep -v -E "^(read |generated-by)" $(LOGS)/$(basename $(notdir $(DENSITY_REPORT))).log > $(DENSITY_REPORT); \
	exit $$status

# CHECKS
# The derivative's hand-off and layout reports (clock trees and lane capture skew at SS and FF, SLVT share,
# spares, region density, macro channels), scan shift through every chain of its routed netlist, its routed
# netlist proved equal to the patched RTL, the floorplan and the placement's density, the synchronizers'
# slack and MTBF; then the models, constraints and synchronizers at 1.125 GHz; then the abstract against
# release 1.7's and each rate's periods. The four-state run is not repeated: it covers the RTL and the
# synthesized netlist, which are the base's.
compact-checks: grade-design
	$(COMPACT_MAKE) layout-handoff scan-sim equivalence-routed grade-synchronizers
	$(MAKE) --no-print-directory compact-floorplan compact-floorplan-test compact-placement-density
	$(COMPACT_MAKE) RATE=1125 rate-checks
	$(MAKE) --no-print-directory compact-handoff-compare compact-handoff-periods

# The derivative keeps release 1.7's ports, pin order, edges, layers and pin shapes, and its south pins
# stand where they stand; the outline, the obstructions, the supply straps and the north pins' places are
# listed. A copy with one south pin moved must fail.
compact-handoff-compare:
	test -d $(GRADE_HANDOFF) || { echo "no $(GRADE_HANDOFF)"; exit 1; }
	test -d $(COMPACT_HANDOFF) || { echo "no $(COMPACT_HANDOFF)"; exit 1; }
	mkdir -p $(COMPACT_TESTS)
	python3 scripts/lef_compare.py $(GRADE_HANDOFF)/$(TOP).lef $(COMPACT_HANDOFF)/$(TOP).lef --outline
	tclsh tests/cases/lef_pin_moved.tcl $(COMPACT_HANDOFF)/$(TOP).lef $(COMPACT_TESTS)/south_pin_moved.lef "beam_data[5]" 0.48
	if python3 scripts/lef_compare.py $(GRADE_HANDOFF)/$(TOP).lef $(COMPACT_TESTS)/south_pin_moved.lef --outline \
	    > $(COMPACT_TESTS)/south_pin_moved.log; then echo "the comparison passed a south pin moved"; exit 1; fi
	grep -x "FAIL: pin beam_data\[5\] differs" $(COMPACT_TESTS)/south_pin_moved.log
	test "$$(grep -c '^FAIL' $(COMPACT_TESTS)/south_pin_moved.log)" = 1
	cmp $(GRADE_HANDOFF)/$(TOP)_pin_order.txt $(COMPACT_HANDOFF)/$(TOP)_pin_order.txt
	echo "$(TOP)_pin_order.txt: the same as release 1.7's"
	test -s $(COMPACT_HANDOFF)/rate_1250/$(TOP)_func_slow.lib && test -s $(COMPACT_HANDOFF)/rate_1125/$(TOP)_func_slow.lib

compact-handoff-periods:
	python3 scripts/sdc_periods.py $(COMPACT_HANDOFF)/rate_1250 $(call rate_periods,1250) | tail -1
	python3 scripts/sdc_periods.py $(COMPACT_HANDOFF)/rate_1125 $(call rate_periods,1125) | tail -1

# The top-level owner's trial at each clock rate.
compact-acceptance:
	for rate in 1250 1125; do \
	    $(MAKE) --no-print-directory acceptance HANDOFF=$(COMPACT_HANDOFF) HANDOFF_TIMING=$(COMPACT_HANDOFF)/rate_$$rate \
	        ACCEPT_DIR=$(ACCEPT_DIR)/compact_$$rate || exit 1; \
	done

# SIGN-OFF
compact-signoff:
	signoff run signoff/$(TOP)_compact.toml --out $(COMPACT_DIR)/signoff $(SIGNOFF_ARGS)

compact-rate-signoff:
	signoff run signoff/$(TOP)_compact_at_1125.toml --out $(COMPACT_DIR)/rate1125/signoff $(SIGNOFF_ARGS)

# PICTURES
# doc/layout_compact.png from the final DEF, and doc/congestion_compact.png from the global route.
compact-picture: $(COMPACT_PNR)/eco/6_final.def
	python3 scripts/layout_image.py $< doc/layout_compact.png 720 \
	    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

COMPACT_CONGESTION := $(COMPACT_CHECKS)/congestion_map.txt
compact-congestion:
	mkdir -p $(COMPACT_CHECKS)
	$(COMPACT_MAKE) -s compact-congestion-run
	tail -3 $(COMPACT_CONGESTION)
	python3 scripts/congestion_image.py $(COMPACT_CONGESTION) $(COMPACT_PNR)/base/3_place.def doc/congestion_compact.png 720 \
	    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

compact-congestion-run:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	    CHECK_DB=$(RESULTS)/5_1_grt.odb CHECK_REPORT=$(CURDIR)/$(COMPACT_CONGESTION) > $(COMPACT_CONGESTION:.txt=.log) 2>&1 \
	    || { tail -5 $(COMPACT_CONGESTION:.txt=.log); exit 1; }
