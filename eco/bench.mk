# TESTBENCH OF THE FUNCTIONAL CHANGE
# Each bench is built by the bench's own rule, in a folder of its own, from the copies that change-src writes.
.PHONY: change-bench change-locked-bench change-bench-test
CHANGE_BENCH_THREADS := 4
CHANGE_BENCH_DIR := $(CHANGE_DIR)/bench
CHANGE_LOCKED_DIR := $(CHANGE_DIR)/bench_locked
CHANGE_FAULT_DIR := $(CHANGE_DIR)/bench_faults
CHANGE_NEW_ID := 5a770101

# $(call change_bench_sources,RTL folder,bench files)
change_bench_sources = $(call bench_rtl,$(1)) $(sort $(wildcard tb/models/*.sv)) $(2)
CHANGE_BENCH_FILES = $(addprefix $(CHANGE_SRC)/,$(shell cat tb/files.f))

# PATCHED BENCH ON THE PATCHED RTL
change-bench: $(CHANGE_DESIGN)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(CHANGE_BENCH_DIR) BENCH_THREADS=$(CHANGE_BENCH_THREADS) \
	    BENCH_SOURCES="$(call change_bench_sources,$(CHANGE_SRC)/rtl,$(CHANGE_BENCH_FILES))"

# LOCKED BENCH ON THE PATCHED RTL
# It must fail in every run, and only on the new ID, which each failure line carries. Run reset_core reads
# ID often enough to reach the bench's limit of 30 errors and stops there, so its later checks never run.
change-locked-bench: $(CHANGE_DESIGN)
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(CHANGE_LOCKED_DIR) BENCH_THREADS=$(CHANGE_BENCH_THREADS) \
	    BENCH_SOURCES="$(call change_bench_sources,$(CHANGE_SRC)/rtl,$(shell cat tb/files.f))"
	@for test in $(BENCH_TESTS); do \
	  log=$(CHANGE_LOCKED_DIR)/$$test.log; \
	  $(CHANGE_LOCKED_DIR)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  errors=$$(grep -c '^BENCH FAIL: .*(test ' $$log); \
	  other=$$(grep '^BENCH FAIL: .*(test ' $$log | grep -vc $(CHANGE_NEW_ID)); \
	  if grep -q "BENCH FAIL: stopped after" $$log; then ending="stopped at the error limit"; \
	  elif grep -q "BENCH FAIL: [0-9]* errors" $$log; then ending="ran to its end"; \
	  else ending="ended without a verdict"; fi; \
	  echo "$$test: $$errors errors, $$other of them not on the ID, $$ending"; \
	done | tee $(CHANGE_LOCKED_DIR)/summary.txt; \
	grep -q "^reset_core: 30 errors, 0 of them not on the ID, stopped at the error limit$$" $(CHANGE_LOCKED_DIR)/summary.txt \
	    || { echo "run reset_core did not stop at the error limit on the ID"; exit 1; }; \
	if grep -q -v ", 0 of them not on the ID, \(stopped\|ran\)" $(CHANGE_LOCKED_DIR)/summary.txt \
	    || grep -q "^[a-z_]*: 0 errors" $(CHANGE_LOCKED_DIR)/summary.txt; then \
	  echo "change-locked-bench: the locked bench failed on more than the ID, or passed a run"; exit 1; fi; \
	echo "change-locked-bench: $$(awk '{sum += $$2} END {print sum}' $(CHANGE_LOCKED_DIR)/summary.txt) errors in" \
	    "$$(wc -l < $(CHANGE_LOCKED_DIR)/summary.txt) runs, every one on the ID"

# PATCHED BENCH ON FAULTY RTL
# Each fault changes one line of the patched fit: the field loaded in every cycle rather than at the commit,
# and the field kept through a core reset. Every run that reads STATUS is made, and the bench must fail,
# with every failure on lane_tracked.
CHANGE_FAULT_TESTS := reset_core reset_rx ring_csr fifo_flags
CHANGE_FAULT_load_always := /lane_tracked <= 4.d0;/,/lane_tracked <= active;/s/end else if (table_we [&][&] table_write_done) begin/end else begin/
CHANGE_FAULT_no_reset := s/lane_tracked <= 4.d0;/lane_tracked <= lane_tracked;/

# $(call change_fault,fault): the copy's file list comes from the patched RTL's, since make expands the
# whole recipe before the copy exists.
define change_fault
rm -rf $(CHANGE_FAULT_DIR)/$(1)/rtl && mkdir -p $(CHANGE_FAULT_DIR)/$(1) && cp -r $(CHANGE_SRC)/rtl $(CHANGE_FAULT_DIR)/$(1)/
sed -i -e '$(CHANGE_FAULT_$(1))' $(CHANGE_FAULT_DIR)/$(1)/rtl/fit.sv
test "$$(diff $(CHANGE_SRC)/rtl/fit.sv $(CHANGE_FAULT_DIR)/$(1)/rtl/fit.sv | grep -c '^>')" = 1
diff $(CHANGE_SRC)/rtl/fit.sv $(CHANGE_FAULT_DIR)/$(1)/rtl/fit.sv || true
$(MAKE) --no-print-directory bench-build BENCH_DIR=$(CHANGE_FAULT_DIR)/$(1) BENCH_THREADS=$(CHANGE_BENCH_THREADS) \
    BENCH_SOURCES="$(patsubst $(CHANGE_SRC)/%,$(CHANGE_FAULT_DIR)/$(1)/%,$(call bench_rtl,$(CHANGE_SRC)/rtl)) \
    $(sort $(wildcard tb/models/*.sv)) $(CHANGE_BENCH_FILES)"
@failed=0; \
for test in $(CHANGE_FAULT_TESTS); do \
  log=$(CHANGE_FAULT_DIR)/$(1)/$$test.log; \
  $(CHANGE_FAULT_DIR)/$(1)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
    echo "$(1): $$test passed"; \
  else \
    failed=$$((failed + 1)); \
    echo "$(1): $$test failed with $$(grep -c '^BENCH FAIL: .*(test ' $$log) errors, first: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
  fi; \
done; \
if [ $$failed -eq 0 ]; then echo "the bench passed the fault $(1)"; exit 1; fi; \
if grep -h '^BENCH FAIL: .*(test ' $(CHANGE_FAULT_DIR)/$(1)/*.log | grep -v lane_tracked; then \
  echo "the fault $(1) failed checks other than lane_tracked"; exit 1; fi
endef

change-bench-test: $(CHANGE_DESIGN)
	$(call change_fault,load_always)
	$(call change_fault,no_reset)
	echo "change-bench-test: the patched bench failed on both faults, on lane_tracked alone"
