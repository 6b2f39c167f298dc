# Release 1.5: the 1.25 GHz speed grade of release 1.4's function, on release 1.3's die, pins and outline. The
# design is the patched RTL and bench with the grade's clocks (build/grade1250/design.json, written by make
# grade-design), files.synth the grade's synthesis of the patched RTL, and the layout the grade's own flow
# (make GRADE=1250). The limits are the same: their periods are longest values.
#   make grade-checks, then
#   signoff run signoff/saury_ttd_1250.toml --out build/grade1250/signoff
include = ["signoff/saury_ttd.limits.toml", "signoff/saury_ttd_common.toml"]
name = "saury_ttd-1250"
design = "build/grade1250/design.json"

[vars]
results = "build/grade1250/pnr/results/asap7/saury_ttd_1250"
variant = "eco"
layout = "6_final"

[files]
synth = "build/grade1250/synth/saury_ttd.v"
def = "$results/$variant/$layout.def"
gds = "$results/$variant/6_final.gds"

# MODES
# The constraints take the grade's periods in ps from these variables, and compute every bound from them.
[[mode]]
name = "func"
sdc = ["sdc/saury_ttd_func.sdc"]
vars = { CORE_CLK_PERIOD = "800", RX_CLK_PERIOD = "1600", RING_CLK_PERIOD = "4000" }

[[mode]]
name = "shift"
sdc = ["sdc/saury_ttd_shift.sdc"]

# A drop-in for release 1.3 at the top level: the same pins, pin order and outline.
[frozen]
start = "build/pnr/results/asap7/saury_ttd/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]

# THE GRADE'S OWN TARGETS
# The clocks of the grade, as the run's timing report names them.
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "period_rx_clk0_ns"
max = 1.6

[[goal]]
figure = "period_rx_clk1_ns"
max = 1.6

[[goal]]
figure = "period_rx_clk2_ns"
max = 1.6

[[goal]]
figure = "period_rx_clk3_ns"
max = 1.6

# Power on the workload: 27 mW of macros, which sign-off adds at a fixed figure, and release 1.2's other
# 43 mW held at the same energy a cycle, 43 x 1.25 / 1.125 = 47.8 mW.
[[goal]]
figure = "power_mw"
max = 74.8

# The patched bench compares STATUS.lane_tracked in full on every STATUS read, as for release 1.4.
[[goal]]
figure = "bench_min_lane_tracked_checks"
min = 7

[[goal]]
figure = "bench_max_lane_tracked_checks"
min = 37
