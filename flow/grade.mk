# THE 1.25 GHZ GRADE: RELEASE 1.7
# The grade is the same flow with GRADE=1250 (see the Makefile) in build/grade1250: release 1.4's function
# with the zero-vector mend from the patched RTL, the grade's periods in the constraints, and SLVT on failing
# paths alone. These targets build, check and sign it off from a call of the 1.125 GHz grade, so make signoff
# covers both grades.
.PHONY: grade-design grade-layout grade-measure grade-classes grade-class-run grade-checks grade-handoff-compare \
    grade-synchronizers grade-synchronizers-test bench-slots grade-acceptance grade-signoff grade-picture \
    metastability metastability-recovery handoff-periods handoff-periods-test rate-checks rate-signoff

GRADE_DIR := build/grade1250
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_HANDOFF := build/handoff/$(TOP)_1_7
GRADE_RESULTS := $(GRADE_DIR)/pnr/results/asap7/$(TOP)_1250/eco
GRADE_VIEWS := $(GRADE_DIR)/backend/views
GRADE_CHECKS := $(GRADE_DIR)/backend/checks
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1250 THREADS=$(THREADS)
# The SPICE characterization's summaries, set here because the synchronizer rules below name them as
# prerequisites, which make expands as it reads each rule.
METASTABILITY_DIR := build/metastability
METASTABILITY := $(METASTABILITY_DIR)/rising/summary.txt $(METASTABILITY_DIR)/falling/summary.txt
MTBF_RECOVERY := $(METASTABILITY_DIR)/recovery/summary.txt
GRADE_ENV := CORE_CLK_PERIOD=$(call grade_period,core_clk,1250) RX_CLK_PERIOD=$(call grade_period,rx_clk,1250) \
    RING_CLK_PERIOD=$(call grade_period,ring_clk,1250)
rate_periods = $(foreach clock,core_clk rx_clk ring_clk,$(call grade_period,$(clock),$(1)))

# DESIGN DESCRIPTION
# The mended RTL and release 1.4's patched bench with the grade's clocks, so that the bench runs at 0.8 ns and
# the power workload at the constraints' period.
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(MEND_DESIGN) scripts/eco_design.py design.json Makefile
	mkdir -p $(@D)
	python3 scripts/eco_design.py design.json $(MEND_SRC) $@ core_clk=$(call grade_period,core_clk,1250) \
	    $(foreach lane,0 1 2 3,rx_clk$(lane)=$(call grade_period,rx_clk,1250)) \
	    ring_clk=$(call grade_period,ring_clk,1250)

grade-layout:
	$(GRADE_MAKE) final

# MEASUREMENT
# Release 1.4's routed database timed with the grade's constraints and the views' parasitics, one corner
# and mode a session: the worst and total negative slack and the failing ends by path class and by unit.
GRADE_MEASURE := $(GRADE_DIR)/measure
grade-measure: $(CHANGE_VIEWS)/$(TOP)_fast.spef
	mkdir -p $(GRADE_MEASURE)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(GRADE_ENV) $(FLOW) WORK_HOME=$(CURDIR)/$(GRADE_MEASURE)/flow run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl \
	            RUN_LOG_NAME_STEM=classes_$${mode}_$$corner CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	            CHECK_DESIGN=$(abspath $(CHANGE_RESULTS))/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_$$mode.sdc \
	            CHECK_SPEF=$(abspath $(CHANGE_VIEWS))/$(TOP)_$$corner.spef \
	            CHECK_REPORT=$(CURDIR)/$(GRADE_MEASURE)/release_1_4_$${mode}_$$corner.rpt \
	            > $(GRADE_MEASURE)/release_1_4_$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(GRADE_MEASURE)/release_1_4_$${mode}_$$corner.log; exit 1; }; \
	        grep -E "^$$mode $$corner (setup|hold):" $(GRADE_MEASURE)/release_1_4_$${mode}_$$corner.rpt; \
	    done; \
	done

# The grade's own routed database by the same classes, with its views' parasitics.
grade-classes:
	mkdir -p $(GRADE_MEASURE)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(GRADE_MAKE) --no-print-directory -s grade-class-run CLASS_MODE=$$mode CLASS_CORNER=$$corner || exit 1; \
	    done; \
	done

grade-class-run:
	$(FLOW) WORK_HOME=$(CURDIR)/$(GRADE_MEASURE)/flow run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl \
	    RUN_LOG_NAME_STEM=classes_grade_$(CLASS_MODE)_$(CLASS_CORNER) CHECK_CORNER=$(CLASS_CORNER) CHECK_MODE=$(CLASS_MODE) \
	    CHECK_DESIGN=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_$(CLASS_MODE).sdc \
	    CHECK_SPEF=$(CURDIR)/$(VIEWS)/$(TOP)_$(CLASS_CORNER).spef \
	    CHECK_REPORT=$(CURDIR)/$(GRADE_MEASURE)/grade_$(CLASS_MODE)_$(CLASS_CORNER).rpt \
	    > $(GRADE_MEASURE)/grade_$(CLASS_MODE)_$(CLASS_CORNER).log 2>&1 \
	    || { tail -5 $(GRADE_MEASURE)/grade_$(CLASS_MODE)_$(CLASS_CORNER).log; exit 1; }
	grep -E "^$(CLASS_MODE) $(CLASS_CORNER) (setup|hold):" $(GRADE_MEASURE)/grade_$(CLASS_MODE)_$(CLASS_CORNER).rpt

# CHECKS
# The base's hand-off and layout reports (clock trees and lane capture skew at SS and FF, SLVT share,
# spares, region density), scan shift through every chain of its routed netlist, the four-state run on its
# synthesized netlist, its die, pins, macros and grid against release 1.0's record, and its routed netlist
# proved equal to the patched RTL; then the timing models, constraints, reports and synchronizers at
# 1.125 GHz, which the same layout serves too.
grade-checks: grade-design
	$(GRADE_MAKE) layout-handoff scan-sim xcheck check-release-outline equivalence-routed grade-synchronizers \
	    grade-synchronizers-test
	$(GRADE_MAKE) RATE=1125 rate-checks
	$(MAKE) --no-print-directory grade-handoff-compare handoff-periods handoff-periods-test bench-slots grade-classes

rate-checks:
	$(MAKE) --no-print-directory rate-handoff scan-sim grade-synchronizers

# The base keeps release 1.3's abstract and pin order: its LEF must hold the same pins, shapes and
# obstructions, but for the SLVT implant layers that its SLVT cells bring, which are listed; every other view
# is new. A copy with one pin moved must fail the comparison.
grade-handoff-compare:
	test -d $(HANDOFF_BASE) || { echo "no $(HANDOFF_BASE): make frozen-folder writes release 1.3's views"; exit 1; }
	test -d $(GRADE_HANDOFF) || { echo "no $(GRADE_HANDOFF)"; exit 1; }
	python3 scripts/lef_compare.py $(HANDOFF_BASE)/$(TOP).lef $(GRADE_HANDOFF)/$(TOP).lef --listed SLVTN,SLVTP
	mkdir -p $(GRADE_DIR)/tests
	tclsh tests/cases/lef_pin_moved.tcl $(GRADE_HANDOFF)/$(TOP).lef $(GRADE_DIR)/tests/pin_moved.lef "beam_data[5]" 0.48
	if python3 scripts/lef_compare.py $(HANDOFF_BASE)/$(TOP).lef $(GRADE_DIR)/tests/pin_moved.lef --listed SLVTN,SLVTP \
	    > $(GRADE_DIR)/tests/pin_moved.log; then echo "the comparison passed a pin moved beside the listed layers"; exit 1; fi
	grep -x "FAIL: pin beam_data\[5\] differs" $(GRADE_DIR)/tests/pin_moved.log
	cmp $(HANDOFF_BASE)/$(TOP)_pin_order.txt $(GRADE_HANDOFF)/$(TOP)_pin_order.txt
	echo "$(TOP)_pin_order.txt: the same as release 1.3's"
	for file in $(TOP).gds $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef $(TOP)_lane_capture_skew.rpt \
	    $(foreach rate,1250 1125,$(addprefix rate_$(rate)/,$(notdir $(call models,$(GRADE_HANDOFF))) $(TOP)_func.sdc $(TOP)_shift.sdc)); do \
	    base=$$(basename $$file); \
	    if cmp -s $(HANDOFF_BASE)/$$base $(GRADE_HANDOFF)/$$file; then echo "$$file: the same as release 1.3's"; \
	    else echo "$$file: the base's own"; fi; \
	done
	test -s $(GRADE_HANDOFF)/rate_1250/$(TOP)_func_slow.lib && test -s $(GRADE_HANDOFF)/rate_1125/$(TOP)_func_slow.lib
	for file in $(notdir $(call models,$(GRADE_HANDOFF))) $(TOP)_func.sdc $(TOP)_shift.sdc; do \
	    if cmp -s $(GRADE_HANDOFF)/rate_1250/$$file $(GRADE_HANDOFF)/rate_1125/$$file; then echo "$$file: the same at both rates"; \
	    else echo "$$file: differs between the rates"; fi; \
	done
	cmp $(GRADE_DIR)/backend/checks/lane_skew.rpt $(GRADE_DIR)/rate1125/backend/checks/lane_skew.rpt
	echo "lane_skew.rpt: the same at both rates"

# Each rate's constraints must carry its own periods, and those of the other rate must fail the check.
handoff-periods:
	python3 scripts/sdc_periods.py $(GRADE_HANDOFF)/rate_1250 $(call rate_periods,1250) | tail -1
	python3 scripts/sdc_periods.py $(GRADE_HANDOFF)/rate_1125 $(call rate_periods,1125) | tail -1

handoff-periods-test:
	mkdir -p $(GRADE_DIR)/tests
	if python3 scripts/sdc_periods.py $(GRADE_HANDOFF)/rate_1250 $(call rate_periods,1125) \
	    > $(GRADE_DIR)/tests/periods_1250_as_1125.log; then echo "the 1.25 GHz constraints passed as 1.125 GHz"; exit 1; fi
	grep -x "FAIL: saury_ttd_func.sdc gives core_clk 800 ps, not 888.889" $(GRADE_DIR)/tests/periods_1250_as_1125.log
	if python3 scripts/sdc_periods.py $(GRADE_HANDOFF)/rate_1125 $(call rate_periods,1250) \
	    > $(GRADE_DIR)/tests/periods_1125_as_1250.log; then echo "the 1.125 GHz constraints passed as 1.25 GHz"; exit 1; fi
	grep -x "FAIL: saury_ttd_func.sdc gives rx_clk3 1777.78 ps, not 1600" $(GRADE_DIR)/tests/periods_1125_as_1250.log
	echo "handoff-periods-test: each rate's constraints fail as the other's"

# The second stage of every synchronizer at SS with the views' parasitics: the slack that is left to resolve
# a metastable first stage.
grade-synchronizers: $(METASTABILITY) $(MTBF_RECOVERY) $(VIEWS)/$(TOP)_slow.spef
	mkdir -p $(CHECKS_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sync_slack.tcl RUN_LOG_NAME_STEM=sync_slack CHECK_CORNER=slow \
	    CHECK_DESIGN=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_func.sdc \
	    CHECK_SPEF=$(CURDIR)/$(VIEWS)/$(TOP)_slow.spef CHECK_REPORT=$(CURDIR)/$(CHECKS_DIR)/sync_slack.rpt \
	    > $(CHECKS_DIR)/sync_slack.log 2>&1 || { tail -5 $(CHECKS_DIR)/sync_slack.log; exit 1; }
	grep -E "^(synchronizers|SYNC)" $(CHECKS_DIR)/sync_slack.rpt
	python3 scripts/mtbf.py $(CHECKS_DIR)/sync_slack.rpt --periods $(call rate_periods,$(RATE)) $(METASTABILITY) \
	    --recovery $(MTBF_RECOVERY) --out $(CHECKS_DIR)/mtbf.rpt > $(CHECKS_DIR)/mtbf.log || { tail -3 $(CHECKS_DIR)/mtbf.log; exit 1; }
	tail -5 $(CHECKS_DIR)/mtbf.rpt

# Four bad inputs: the same layout timed with core_clk at 150 ps, whose synchronizers have no slack left;
# the MTBF without the falling-edge flops' characterization; the MTBF without the reset release's; and
# release 1.3's layout at 1.125 GHz, whose RVT synchronizers miss the block's target. Each must fail, for
# that reason. The last builds release 1.3's layout and views where they are missing, through
# grade-synchronizers' own prerequisites.
grade-synchronizers-test: $(METASTABILITY) $(MTBF_RECOVERY)
	mkdir -p $(CHECKS_DIR)/tests
	if CORE_CLK_PERIOD=150 $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sync_slack.tcl RUN_LOG_NAME_STEM=sync_slack_bad \
	    CHECK_CORNER=slow CHECK_DESIGN=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/sdc/$(TOP)_func.sdc \
	    CHECK_SPEF=$(CURDIR)/$(VIEWS)/$(TOP)_slow.spef CHECK_REPORT=$(CURDIR)/$(CHECKS_DIR)/tests/sync_slack_150.rpt \
	    > $(CHECKS_DIR)/tests/sync_slack_150.log 2>&1; then echo "the slack report passed a 150 ps core clock"; exit 1; fi
	grep -E "^synchronizers: [0-9]+, least slack to resolve -[0-9.]+ ps at slow$$" $(CHECKS_DIR)/tests/sync_slack_150.rpt
	grep -x "SYNC SLACK FAIL" $(CHECKS_DIR)/tests/sync_slack_150.rpt
	if python3 scripts/mtbf.py $(CHECKS_DIR)/sync_slack.rpt --periods $(call rate_periods,$(RATE)) \
	    $(METASTABILITY_DIR)/rising/summary.txt --recovery $(MTBF_RECOVERY) > $(CHECKS_DIR)/tests/mtbf_rising_only.log 2>&1; then \
	    echo "the MTBF passed without the falling-edge flops' tau"; exit 1; fi
	grep -E "^mtbf: no tau for .*u_sync_toggle.*SDFL" $(CHECKS_DIR)/tests/mtbf_rising_only.log
	if python3 scripts/mtbf.py $(CHECKS_DIR)/sync_slack.rpt --periods $(call rate_periods,$(RATE)) $(METASTABILITY) \
	    > $(CHECKS_DIR)/tests/mtbf_no_recovery.log 2>&1; then echo "the MTBF passed without the reset release's tau"; exit 1; fi
	grep -E "^mtbf: no tau for u_core_rst_sync\.chain\[0\].* \(DFFASRHQNx1_ASAP7_75t_[LR] recovery\)" \
	    $(CHECKS_DIR)/tests/mtbf_no_recovery.log
	if $(MAKE) --no-print-directory GRADE=1125 RATE=1125 grade-synchronizers > $(CHECKS_DIR)/tests/mtbf_release_1_3.log 2>&1; then \
	    echo "the MTBF of release 1.3's RVT synchronizers passed"; exit 1; fi
	grep -E "^block: [0-9.e+-]+ years against a target of 1000 years$$" build/checks/mtbf.rpt
	grep -x "MTBF FAIL" build/checks/mtbf.rpt

# METASTABILITY
# Tau and T0 of the synchronizers' scan flops at SS in SPICE, in RVT and LVT, four runs at once.
metastability: $(METASTABILITY)
$(METASTABILITY_DIR)/rising/summary.txt: scripts/metastability.py
	mkdir -p $(METASTABILITY_DIR)
	python3 scripts/metastability.py --cells SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L --jobs 4 \
	    --folder $(@D) \
	    > $(METASTABILITY_DIR)/rising.log 2>&1 || { tail -5 $(METASTABILITY_DIR)/rising.log; exit 1; }
$(METASTABILITY_DIR)/falling/summary.txt: scripts/metastability.py
	mkdir -p $(METASTABILITY_DIR)
	python3 scripts/metastability.py --cells SDFLx1_ASAP7_75t_R SDFLx1_ASAP7_75t_L SDFLx3_ASAP7_75t_L --jobs 4 \
	    --folder $(@D) > $(METASTABILITY_DIR)/falling.log 2>&1 || { tail -5 $(METASTABILITY_DIR)/falling.log; exit 1; }

# The reset synchronizers' first register released near its clock edge, D and SETN high. Its output passes
# half supply while the master latch is still metastable, so the release is timed where the master node
# settles, and the window is counted from the clock edge.
metastability-recovery: $(MTBF_RECOVERY)
$(MTBF_RECOVERY): scripts/metastability.py
	mkdir -p $(@D)
	python3 scripts/metastability.py --recovery --cells DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_R --jobs 4 \
	    --folder $(@D) > $(@D)/recovery.log 2>&1 || { tail -3 $(@D)/recovery.log; exit 1; }

# BENCH SLOT SPACING
# The patched bench places some reads in a given core cycle through ring header slots, which come every two
# ring periods: 9 core cycles at 0.888889 ns and 10 at 0.8 ns. Run fifo_flags must pass at both periods, and
# at 0.85 ns, where two ring periods are 9.41 core periods, the bench must stop with its spacing error.
BENCH_SLOTS_DIR := $(MEND_DIR)/bench_slots
bench-slots: $(MEND_DESIGN)
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(BENCH_SLOTS_DIR) BENCH_THREADS=$(CHANGE_BENCH_THREADS) \
	    BENCH_SOURCES="$(call change_bench_sources,$(MEND_SRC)/rtl,$(addprefix $(MEND_SRC)/,$(shell cat tb/files.f)))"
	for period in 0.888889 0.8; do \
	    log=$(BENCH_SLOTS_DIR)/fifo_flags_$$period.log; \
	    $(BENCH_SLOTS_DIR)/obj/bench +test=fifo_flags +period_ns=$$period > $$log 2>&1; \
	    if grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^- ' $$log | grep -v '^FIGURE' | tail -1)" != "BENCH PASS" ]; then \
	        grep -m 3 "BENCH FAIL" $$log; echo "fifo_flags failed at $$period ns"; exit 1; fi; \
	    echo "fifo_flags passes at $$period ns"; \
	done
	if $(BENCH_SLOTS_DIR)/obj/bench +test=fifo_flags +period_ns=0.85 > $(BENCH_SLOTS_DIR)/fifo_flags_0.85.log 2>&1 \
	    && ! grep -q "BENCH FAIL" $(BENCH_SLOTS_DIR)/fifo_flags_0.85.log; then \
	    echo "the bench ran fifo_flags at 0.85 ns"; exit 1; fi
	grep -m 1 "BENCH FAIL: two ring periods of 4.000000 ns are no whole number of core periods of 0.850000 ns (9 make 7.650000 ns)" \
	    $(BENCH_SLOTS_DIR)/fifo_flags_0.85.log
	test "$$(grep -c 'BENCH FAIL' $(BENCH_SLOTS_DIR)/fifo_flags_0.85.log)" = 1
	echo "bench-slots: fifo_flags passes at 0.888889 and 0.8 ns and stops on its slot spacing at 0.85 ns"

# LAYOUT PICTURE
# doc/layout_1250.png is committed; this draws it again from the grade's final DEF.
grade-picture: $(GRADE_RESULTS)/6_final.def
	python3 scripts/layout_image.py $< doc/layout_1250.png 720 \
	    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

# The top-level owner's trial at each clock rate, on the layout's files and that rate's models.
grade-acceptance:
	for rate in 1250 1125; do \
	    $(MAKE) --no-print-directory acceptance HANDOFF=$(GRADE_HANDOFF) HANDOFF_TIMING=$(GRADE_HANDOFF)/rate_$$rate \
	        ACCEPT_DIR=$(ACCEPT_DIR)/base_$$rate || exit 1; \
	done

# SIGN-OFF
# The base at 1.25 GHz, and the same files at 1.125 GHz under a name of their own.
grade-signoff: grade-checks
	signoff run signoff/$(TOP)_1250.toml --out $(GRADE_DIR)/signoff
	$(MAKE) --no-print-directory rate-signoff

rate-signoff:
	signoff run signoff/$(TOP)_1250_at_1125.toml --out $(GRADE_DIR)/rate1125/signoff
