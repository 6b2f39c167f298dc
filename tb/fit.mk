# FIT UNIT TESTBENCH
# The fit alone, built in a folder of its own from the mended copy and from release 1.4's copy of the RTL.
.PHONY: fit-bench fit-bench-test
FIT_BENCH_DIR := build/fit_bench
FIT_BENCH_THREADS := 4
FIT_BENCH_RTL := saury_pkg.sv conj_mul.sv cordic.sv fit_loop.sv fit.sv

# Release 1.4's fit lets a zero sum reach the loops, so it must fail these checks and no others.
FIT_BENCH_FAILS := one_bin:tracked one_bin:delay_held one_bin:phase_held one_bin:words \
    zero_lane:tracked zero_lane:delay_held zero_lane:phase_held zero_lane:match_reference zero_lane:words \
    zero_pairs:tracked zero_pairs:delay_held zero_pairs:phase_held zero_pairs:match_reference zero_pairs:words \
    zero_rotated:tracked zero_rotated:delay_held zero_rotated:phase_held zero_rotated:match_reference zero_rotated:words

# $(call fit_bench_build,bench folder,source folder)
define fit_bench_build
rm -rf $(1)/obj && mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j $(FIT_BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module fit_tb --Mdir $(1)/obj -o fit_bench $(addprefix $(2)/rtl/,$(FIT_BENCH_RTL)) tb/fit_tb.sv \
    > $(1)/build.log 2>&1 || { grep -m 20 %Error $(1)/build.log; exit 1; }
endef

# $(call fit_bench_run,bench folder): the verdict is the last line that is not one of the simulator's notes
define fit_bench_run
$(1)/obj/fit_bench > $(1)/run.log 2>&1; \
verdict=$$(grep -v '^- ' $(1)/run.log | tail -1)
endef

$(FIT_BENCH_DIR)/mend/obj/fit_bench: $(MEND_DESIGN) tb/fit_tb.sv
	$(call fit_bench_build,$(FIT_BENCH_DIR)/mend,$(MEND_SRC))

$(FIT_BENCH_DIR)/before/obj/fit_bench: $(CHANGE_DESIGN) tb/fit_tb.sv
	$(call fit_bench_build,$(FIT_BENCH_DIR)/before,$(CHANGE_SRC))

# MENDED FIT
fit-bench: $(FIT_BENCH_DIR)/mend/obj/fit_bench
	@start=$$(date +%s%N); \
	$(call fit_bench_run,$(FIT_BENCH_DIR)/mend); \
	spent=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep '^FAIL ' $(FIT_BENCH_DIR)/mend/run.log; \
	echo "fit-bench: $$verdict in $$spent ms"; \
	[ "$$verdict" = "BENCH PASS" ]

# RELEASE 1.4'S FIT
fit-bench-test: $(FIT_BENCH_DIR)/before/obj/fit_bench
	@$(call fit_bench_run,$(FIT_BENCH_DIR)/before); \
	awk '/^FAIL / { check = $$2 " " $$3; count[check]++; if (count[check] == 1) first[check] = substr($$0, index($$0, ": ") + 2) } \
	    END { for (check in count) print check " " count[check] " times, first " first[check] }' \
	    $(FIT_BENCH_DIR)/before/run.log | sort; \
	awk '/^FAIL / { print $$2 ":" substr($$3, 1, length($$3) - 1) }' $(FIT_BENCH_DIR)/before/run.log \
	    | sort -u > $(FIT_BENCH_DIR)/before/failed.txt; \
	printf '%s\n' $(FIT_BENCH_FAILS) | sort > $(FIT_BENCH_DIR)/before/expected.txt; \
	echo "$$verdict" | grep -qx 'BENCH FAIL: [0-9]* errors' \
	    || { echo "fit-bench-test: the bench ended with \"$$verdict\""; exit 1; }; \
	diff $(FIT_BENCH_DIR)/before/expected.txt $(FIT_BENCH_DIR)/before/failed.txt \
	    || { echo "fit-bench-test: the failed checks (>) differ from the expected ones (<)"; exit 1; }; \
	echo "fit-bench-test: $$verdict, on the one-bin band and the zero sums of lane 2 alone"
