.PHONY: pin-trace pin-trace-benches ram-access

# ACTIVITY BENCHES
# Monitors are bound into the RTL from files of their own, so the bench stays as it is. Each bench is built by
# the bench's own rule with the monitors appended to the RTL, and so takes the same options. The current RTL
# gets both monitors in one build, which both targets share.
ACTIVITY_DIR ?= build/activity
CURRENT_MONITORS := tb/pin_trace.sv tb/ram_access.sv

# $(call bench_rtl,folder): the RTL of a folder in the order that the bench reads it
bench_rtl = $(1)/saury_pkg.sv $(sort $(wildcard $(1)/gen/*.sv)) \
    $(filter-out $(1)/saury_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

# $(call activity_bench,bench folder,RTL folder,monitors)
# The bench's rule follows only the dates of its sources, so a changed list of sources clears the build.
define activity_bench
@mkdir -p $(1)
@echo "$(strip $(call bench_rtl,$(2)) $(3))" > $(1)/sources.new
@if cmp -s $(1)/sources.new $(1)/sources; then rm $(1)/sources.new; \
else rm -rf $(1)/obj && mv $(1)/sources.new $(1)/sources; fi
$(MAKE) --no-print-directory -f tb/Makefile.inc bench-build BENCH_DIR=$(1) BENCH_THREADS=$(BENCH_THREADS) \
    BENCH_RTL="$(strip $(call bench_rtl,$(2)) $(3))"
endef

# PIN TRACE
# Every test runs on release 1.1 and on the current RTL, and the traces of the output ports must match line
# for line. The release run must also pass, since a run that stops early can leave two equal traces.
# PIN_TRACE_PATCH names a patch that is applied to a copy of the current RTL first.
# Release 1.1 is commit e737e73 where the tag is missing.
ifeq ($(origin RELEASE_REF),undefined)
RELEASE_REF := $(shell git rev-parse -q --verify 'v1.1^{commit}' > /dev/null && echo v1.1 || echo e737e73)
endif
RELEASE_BENCH := $(ACTIVITY_DIR)/release_$(RELEASE_REF)
PIN_TRACE_TESTS ?= $(BENCH_TESTS)
PIN_TRACE_PATCH ?=
PATCH_NAME := $(basename $(notdir $(PIN_TRACE_PATCH)))
CURRENT_BENCH := $(ACTIVITY_DIR)/$(if $(PIN_TRACE_PATCH),patched_$(PATCH_NAME),current)
CURRENT_RTL := $(if $(PIN_TRACE_PATCH),$(CURRENT_BENCH)/rtl,rtl)
PIN_TRACE_MONITORS := $(if $(PIN_TRACE_PATCH),tb/pin_trace.sv,$(CURRENT_MONITORS))
CURRENT_NAME := $(if $(PIN_TRACE_PATCH),$(PATCH_NAME),current)

$(RELEASE_BENCH)/rtl/saury_pkg.sv:
	rm -rf $(RELEASE_BENCH)/rtl && mkdir -p $(RELEASE_BENCH)
	git archive $(RELEASE_REF) rtl | tar -x -C $(RELEASE_BENCH)

ifneq ($(PIN_TRACE_PATCH),)
$(CURRENT_BENCH)/rtl/saury_pkg.sv: $(PIN_TRACE_PATCH) $(wildcard rtl/*.sv rtl/gen/*.sv)
	rm -rf $(CURRENT_BENCH)/rtl && mkdir -p $(CURRENT_BENCH)
	cp -r rtl $(CURRENT_BENCH)/rtl
	patch -s -p1 -d $(CURRENT_BENCH) < $(PIN_TRACE_PATCH)
endif

# The RTL lists are expanded only after the copies above exist, since make expands a recipe when it runs.
pin-trace-benches: $(RELEASE_BENCH)/rtl/saury_pkg.sv $(CURRENT_RTL)/saury_pkg.sv
	$(call activity_bench,$(RELEASE_BENCH),$(RELEASE_BENCH)/rtl,tb/pin_trace.sv)
	$(call activity_bench,$(CURRENT_BENCH),$(CURRENT_RTL),$(PIN_TRACE_MONITORS))

pin-trace: pin-trace-benches
	@failed=0; start=$$(date +%s); \
	for test in $(PIN_TRACE_TESTS); do \
	  for bench in $(RELEASE_BENCH) $(CURRENT_BENCH); do \
	    rm -f $$bench/$$test.trace; \
	    $$bench/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) +pin_trace=$$bench/$$test.trace \
	        > $$bench/$$test.log 2>&1; \
	  done; \
	  old=$(RELEASE_BENCH)/$$test.trace; \
	  new=$(CURRENT_BENCH)/$$test.trace; \
	  if ! grep -qx "BENCH PASS" $(RELEASE_BENCH)/$$test.log; then \
	    failed=$$((failed + 1)); \
	    echo "$$test: FAIL, the run of $(RELEASE_REF) did not pass, see $(RELEASE_BENCH)/$$test.log"; \
	  elif [ ! -s $$old ] || [ ! -s $$new ]; then \
	    failed=$$((failed + 1)); echo "$$test: FAIL, a trace is missing or empty, see $$old and $$new"; \
	  elif cmp -s $$old $$new; then \
	    echo "$$test: identical, $$(wc -l < $$new) changes"; \
	  else \
	    failed=$$((failed + 1)); \
	    found=$$(cmp $$old $$new 2>&1); \
	    line=$$(echo "$$found" | sed -n 's/.*line \([0-9]*\).*/\1/p'); \
	    case "$$found" in *EOF*) line=$$((line + 1));; esac; \
	    echo "$$test: differs at line $$line, $(RELEASE_REF) \"$$(sed -n "$${line}p" $$old)\"," \
	        "$(CURRENT_NAME) \"$$(sed -n "$${line}p" $$new)\""; \
	  fi; \
	done; \
	echo "pin traces of $(words $(PIN_TRACE_TESTS)) tests compared in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "PIN TRACE PASS"; else echo "PIN TRACE FAIL"; exit 1; fi

# RAM ACCESS
# Counters bound into both RAM wrappers count, over the workload, the edges of the wrapper clock (the
# macro's clock in release 1.1), the edges at each macro clock pin and the accesses. The power analysis of
# sign-off takes a window of the run only if its [power] table sets from_ns and to_ns, each a time or the
# name of a FIGURE that the run prints. RAM_WINDOW_FROM_NS and RAM_WINDOW_TO_NS set another window.
RAM_ACCESS_BENCH := $(ACTIVITY_DIR)/current
RAM_POWER_CONFIG ?= signoff/saury_ttd.toml signoff/saury_ttd.limits.toml
RAM_EDGE_PJ ?= 1.345

# $(call power_key,key): a key of the [power] table of sign-off's configuration, without quotes
power_key = $(shell awk -F' *= *' '/^\[/ { inside = ($$0 == "[power]") } \
    inside && $$1 == "$(1)" { sub(/ *#.*/, "", $$2); gsub(/"/, "", $$2); print $$2 }' $(RAM_POWER_CONFIG))
RAM_WINDOW_FROM_NS ?= $(call power_key,from_ns)
RAM_WINDOW_TO_NS ?= $(call power_key,to_ns)

# $(call ram_workload,log,more plusargs): the workload with the counters reporting, judged as the bench does
ram_workload = $(RAM_ACCESS_BENCH)/obj/bench +test=workload +period_ns=$(BENCH_PERIOD_NS) +ram_access \
    +ram_edge_pj=$(RAM_EDGE_PJ) $(2) > $(1) 2>&1; \
    grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) \
    || { echo "ram-access: the workload failed, see $(1)"; exit 1; }

ram-access:
	$(call activity_bench,$(RAM_ACCESS_BENCH),rtl,$(CURRENT_MONITORS))
	@log=$(RAM_ACCESS_BENCH)/ram_access.log; \
	start=$$(date +%s); \
	$(call ram_workload,$$log); \
	window=""; \
	if [ -n "$(RAM_WINDOW_FROM_NS)" ] && [ -n "$(RAM_WINDOW_TO_NS)" ]; then \
	  for bound in $(RAM_WINDOW_FROM_NS) $(RAM_WINDOW_TO_NS); do \
	    case $$bound in \
	      [0-9]*) value=$$bound;; \
	      *) value=$$(sed -n "s/^FIGURE $$bound //p" $$log);; \
	    esac; \
	    [ -n "$$value" ] || { echo "ram-access: no figure $$bound in $$log"; exit 1; }; \
	    window="$$window $$value"; \
	  done; \
	  set -- $$window; \
	  $(call ram_workload,$$log,+ram_window_from_ns=$$1 +ram_window_to_ns=$$2); \
	else \
	  echo "ram-access: sign-off's power analysis takes the whole workload run"; \
	fi; \
	grep "^FIGURE traffic" $$log; \
	sed -n '/^RAM ACCESS over/,/^RAM ACCESS \(PASS\|FAIL\)/p' $$log; \
	echo "ram-access: workload run in $$(( $$(date +%s) - start )) s"; \
	grep -q "^RAM ACCESS PASS" $$log
