# PIN COMPARISON OF THE CHANGE
# Every test runs on the bench copy that expects the new ID, on the changed RTL and on the variant's
# routed netlist, and each run is held against the locked bench on release 1.3's RTL. The pins are traced
# cycle by cycle, and every difference is listed with the register whose answer carries it. Only answers
# to reads of STATUS (bits 21:18) and ID (bit 0) may differ, and each run of both benches must pass.
.PHONY: change-pin-compare change-pin-rtl-runs change-pin-netlist-runs change-pin-compare-test change-pin-test-flip \
    change-pin-test-status
PIN_COMPARE_DIR := build/eco/pins
PIN_COMPARE_TESTS ?= $(BENCH_TESTS)
PIN_COMPARE_THREADS ?= 4
PIN_COMPARE_LIMIT_S ?= 1800
PIN_MONITOR := tb/pin_cycle_trace.sv
CHANGE_PIN_NETLIST ?= build/metal/$(CHANGE_NAME)/results/asap7/$(TOP)/metal/6_final.v

# The netlist runs with the bench copy by default. PIN_NETLIST_BENCH=. takes the locked bench instead,
# which suits release 1.3's netlist.
PIN_NETLIST_BENCH ?= $(CHANGE_PIN)

# The netlist runs in the four-state simulator with the kit's cell models, because in Verilator the same
# models took 23 minutes for one test and failed the bench. The simulators draw different random
# stimulus, so the netlist has a reference of its own, the locked bench on release 1.3's RTL in the same
# simulator.
PIN_REFERENCE := $(PIN_COMPARE_DIR)/reference
PIN_CHANGED := $(PIN_COMPARE_DIR)/changed
PIN_SIM_REFERENCE := $(PIN_COMPARE_DIR)/reference_sim
PIN_NETLIST := $(PIN_COMPARE_DIR)/netlist

# $(call pin_bench,bench folder,folder holding the bench's tb/,sources)
# The bench's own rule builds it, from the folder whose tb/ it takes, so every bench has the options of
# make bench. A changed list of sources clears the build, since the rule follows only dates.
define pin_bench
@mkdir -p $(1)
@echo "$(abspath $(3))" > $(1)/sources.new
@if cmp -s $(1)/sources.new $(1)/sources; then rm $(1)/sources.new; \
else rm -rf $(1)/obj && mv $(1)/sources.new $(1)/sources; fi
$(MAKE) --no-print-directory -C $(2) -f $(CURDIR)/tb/Makefile.inc bench-build BENCH_DIR=$(abspath $(1)) \
    BENCH_THREADS=$(PIN_COMPARE_THREADS) BENCH_RTL="$(abspath $(3))"
endef

# $(call pin_runs,folder,command of one run): every test, one after another, each with its time
define pin_runs
@start=$$(date +%s); \
for test in $(PIN_COMPARE_TESTS); do \
  rm -f $(1)/$$test.trace; \
  begin=$$(date +%s); \
  timeout $(PIN_COMPARE_LIMIT_S) $(2); \
  status=$$?; \
  [ $$status -ne 124 ] || echo "BENCH FAIL: stopped after $(PIN_COMPARE_LIMIT_S) s" >> $(1)/$$test.log; \
  echo "$(1) $$test: exit $$status in $$(( $$(date +%s) - begin )) s"; \
done; \
echo "$(1): $(words $(PIN_COMPARE_TESTS)) runs in $$(( $$(date +%s) - start )) s"
endef

pin_plusargs = +test=$$test +period_ns=$(BENCH_PERIOD_NS) +pin_cycle_trace=$(1)/$$test.trace
bench_run = $(1)/obj/bench $(call pin_plusargs,$(1)) > $(1)/$$test.log 2>&1

sim_run = $(call simulate,$(1)/files.f,saury_ttd_tb,$(1)/$$test.log,$(PIN_COMPARE_THREADS),$(call pin_plusargs,$(1)))

# The bench's reference model reads the RTL packages, which a netlist run takes from the changed RTL.
rtl_packages = $(1)/saury_pkg.sv $(sort $(wildcard $(1)/gen/*.sv))
netlist_bench = $(addprefix $(PIN_NETLIST_BENCH)/,$(shell cat $(PIN_NETLIST_BENCH)/tb/files.f))

change-pin-rtl-runs: $(CHANGE_DESIGN)
	$(call pin_bench,$(PIN_REFERENCE),.,$(call bench_rtl,rtl) $(PIN_MONITOR))
	$(call pin_bench,$(PIN_CHANGED),$(CHANGE_PIN),$(call bench_rtl,$(CHANGE_SRC)/rtl) $(PIN_MONITOR))
	$(call pin_runs,$(PIN_REFERENCE),$(call bench_run,$(PIN_REFERENCE)))
	$(call pin_runs,$(PIN_CHANGED),$(call bench_run,$(PIN_CHANGED)))

change-pin-netlist-runs: $(CHANGE_DESIGN)
	@test -s $(CHANGE_PIN_NETLIST) || { echo "no netlist $(CHANGE_PIN_NETLIST): the variant's metal stage" \
	    "writes it, or CHANGE_PIN_NETLIST names another"; exit 1; }
	rm -rf $(PIN_SIM_REFERENCE) $(PIN_NETLIST) && mkdir -p $(PIN_SIM_REFERENCE) $(PIN_NETLIST)
	printf '%s\n' $(call bench_rtl,rtl) $(sort $(wildcard tb/models/*.sv)) $(PIN_MONITOR) $(shell cat tb/files.f) \
	    > $(PIN_SIM_REFERENCE)/files.f
	$(call gate_sim,$(PIN_NETLIST),$(CHANGE_PIN_NETLIST),$(call rtl_packages,$(CHANGE_SRC)/rtl) $(PIN_MONITOR) \
	    $(netlist_bench))
	$(call pin_runs,$(PIN_SIM_REFERENCE),$(call sim_run,$(PIN_SIM_REFERENCE)))
	$(call pin_runs,$(PIN_NETLIST),$(call sim_run,$(PIN_NETLIST)))

# The netlist's scan_out carries the last flop of each chain, which the RTL does not have, so it is left
# out of the netlist's comparison.
change-pin-compare: change-pin-rtl-runs change-pin-netlist-runs
	python3 scripts/pin_compare.py --tests "$(PIN_COMPARE_TESTS)" \
	    --variant changed_rtl $(PIN_REFERENCE) $(PIN_CHANGED) \
	    --variant netlist $(PIN_SIM_REFERENCE) $(PIN_NETLIST) --ignore netlist scan_out \
	    --report $(PIN_COMPARE_DIR)/differences.txt

# PLANTED DIFFERENCES
# The compare must fail on each copy, and name what was planted: one beam_data bit flipped in one cycle
# of the changed RTL's workload trace, and STATUS bit 17 read as table_valid XOR lane_tracked[1] in a
# copy of the changed RTL, which every test then runs on.
PIN_TEST_DIR := $(PIN_COMPARE_DIR)/tests
PIN_FLIP := $(PIN_TEST_DIR)/beam_flip
PIN_STATUS := $(PIN_TEST_DIR)/status_bit17
STATUS_TERM := lane_tracked, table_valid, drop_seen
STATUS_PLANTED := lane_tracked, table_valid ^ lane_tracked[1], drop_seen

change-pin-compare-test: change-pin-test-flip change-pin-test-status
	@echo "change-pin-compare-test: the compare failed on both planted differences and named them"

change-pin-test-flip: change-pin-rtl-runs
	rm -rf $(PIN_FLIP) && mkdir -p $(PIN_FLIP)
	cp $(PIN_CHANGED)/workload.log $(PIN_FLIP)/
	awk '$$1 == "core" && $$4 == "beam_data" && ++seen == 5000 { \
	    $$5 = substr($$5, 1, 23) (substr($$5, 24, 1) == "0" ? "1" : "0"); \
	    print "planted at core_clk cycle " $$2 > "/dev/stderr" } { print }' \
	    $(PIN_CHANGED)/workload.trace > $(PIN_FLIP)/workload.trace 2> $(PIN_FLIP)/planted.txt
	cat $(PIN_FLIP)/planted.txt
	if python3 scripts/pin_compare.py --tests workload --variant beam_flip $(PIN_REFERENCE) $(PIN_FLIP) \
	    --report $(PIN_FLIP)/differences.txt > $(PIN_FLIP)/compare.log; then \
	    echo "the pin compare passed a trace with a beam_data bit flipped"; exit 1; fi
	cycle=$$(sed -n 's/^planted at core_clk cycle //p' $(PIN_FLIP)/planted.txt); \
	grep -E "^  beam_flip workload: core_clk cycle $$cycle \(.*\): output beam_data bit 0, .*NOT ALLOWED$$" \
	    $(PIN_FLIP)/compare.log
	test "$$(grep -c 'NOT ALLOWED' $(PIN_FLIP)/differences.txt)" = \
	    "$$(grep -c 'output beam_data bit 0, .*NOT ALLOWED' $(PIN_FLIP)/differences.txt)"
	grep -x "PIN COMPARE FAIL" $(PIN_FLIP)/compare.log

# The copy is made by its own target, so that the list of its files is read after it exists.
$(PIN_STATUS)/rtl/csr.sv: $(CHANGE_DESIGN)
	rm -rf $(PIN_STATUS)/rtl && mkdir -p $(PIN_STATUS)
	cp -r $(CHANGE_SRC)/rtl $(PIN_STATUS)/
	sed -i 's/$(STATUS_TERM)/$(STATUS_PLANTED)/' $@
	grep -cF "$(STATUS_PLANTED)" $@

change-pin-test-status: $(PIN_STATUS)/rtl/csr.sv change-pin-rtl-runs
	$(call pin_bench,$(PIN_STATUS),$(CHANGE_PIN),$(call bench_rtl,$(PIN_STATUS)/rtl) $(PIN_MONITOR))
	$(call pin_runs,$(PIN_STATUS),$(call bench_run,$(PIN_STATUS)))
	if python3 scripts/pin_compare.py --tests "$(PIN_COMPARE_TESTS)" --variant status_bit17 $(PIN_REFERENCE) \
	    $(PIN_STATUS) --report $(PIN_STATUS)/differences.txt > $(PIN_STATUS)/compare.log; then \
	    echo "the pin compare passed STATUS bit 17 changed"; exit 1; fi
	grep -m 3 -E "read of 0002 \(STATUS\), data bits? [0-9:,]*\b17\b[0-9:,]*, .*NOT ALLOWED$$" \
	    $(PIN_STATUS)/compare.log
	! grep "NOT ALLOWED" $(PIN_STATUS)/differences.txt | grep -v "read of 0002 (STATUS)"
	grep -x "PIN COMPARE FAIL" $(PIN_STATUS)/compare.log
