# Release 1.7: the base layers of the 1.25 GHz layout, signed off again at 1.125 GHz. The design is the mended
# RTL and release 1.4's patched bench with the 1.125 GHz clocks (build/mend/design.json, written by make
# mend-src), and files.synth, DEF and GDS are those of saury_ttd-1250. The base's build exports the 1.25 GHz periods,
# so both modes set the 1.125 GHz ones.
#   make grade-checks, then
#   signoff run signoff/saury_ttd_1250_at_1125.toml --out build/grade1250/rate1125/signoff
include = ["signoff/saury_ttd.limits.toml", "signoff/saury_ttd_common.toml"]
name = "saury_ttd-1250_at_1125"
design = "build/mend/design.json"

[vars]
results = "build/grade1250/pnr/results/asap7/saury_ttd_1250"
variant = "eco"
layout = "6_final"

[files]
synth = "build/grade1250/synth/saury_ttd.v"
def = "$results/$variant/$layout.def"
gds = "$results/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/saury_ttd_func.sdc"]
vars = { CORE_CLK_PERIOD = "888.889", RX_CLK_PERIOD = "1777.778", RING_CLK_PERIOD = "4000" }

[[mode]]
name = "shift"
sdc = ["sdc/saury_ttd_shift.sdc"]
vars = { CORE_CLK_PERIOD = "888.889", RX_CLK_PERIOD = "1777.778", RING_CLK_PERIOD = "4000" }

# A drop-in for release 1.3 at the top level: the same pins, pin order and outline.
[frozen]
start = "build/pnr/results/asap7/saury_ttd/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]

# THE RATE'S OWN TARGETS
# A run timed at the 1.25 GHz clocks fails here.
[[goal]]
figure = "period_ns"
min = 0.8888

[[goal]]
figure = "period_rx_clk0_ns"
min = 1.7777

[[goal]]
figure = "period_rx_clk1_ns"
min = 1.7777

[[goal]]
figure = "period_rx_clk2_ns"
min = 1.7777

[[goal]]
figure = "period_rx_clk3_ns"
min = 1.7777

# Release 1.2's bar on the workload.
[[goal]]
figure = "power_mw"
max = 70

# The patched bench compares STATUS.lane_tracked in full on every STATUS read, as for release 1.4.
[[goal]]
figure = "bench_min_lane_tracked_checks"
min = 7

[[goal]]
figure = "bench_max_lane_tracked_checks"
min = 37
