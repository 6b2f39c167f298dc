# Release 2.2 at 1.125 GHz: the compact derivative's layout signed off again at release 1.4's clocks. The design
# is the mended RTL and release 1.4's patched bench with the 1.125 GHz clocks (build/mend/design.json);
# files.synth, DEF and GDS are saury_ttd-compact's.
# Release 2.0: a compact derivative. Release 1.6's synthesized netlist (release 1.4's function at the 1.25 GHz
# clocks, every synchronizer register LVT) laid out again by the same scripts in a core of the same width and
# 10.80 um less depth (make GRADE=1250 OUTLINE=compact, in build/compact). The design and files.synth are
# saury_ttd-1250's. Not a drop-in: the outline and the north pins move, so [frozen] keeps the ports and the
# pin order of release 1.6's final DEF, and leaves out the pins' shapes and the outline.
#   make compact-checks, then
#   signoff run signoff/saury_ttd_compact_at_1125.toml --out build/compact/rate1125/signoff
include = ["signoff/saury_ttd.limits.toml", "signoff/saury_ttd_common.toml"]
name = "saury_ttd-compact_at_1125"
design = "build/mend/design.json"

[vars]
results = "build/compact/pnr/results/asap7/saury_ttd_compact"
variant = "eco"
layout = "6_final"

[files]
synth = "build/grade1250/synth/saury_ttd.v"
def = "$results/$variant/$layout.def"
gds = "$results/$variant/6_final.gds"

# MODES
# Both modes set the 1.125 GHz periods, so that no exported period of the calling build counts.
[[mode]]
name = "func"
sdc = ["sdc/saury_ttd_func.sdc"]
vars = { CORE_CLK_PERIOD = "888.889", RX_CLK_PERIOD = "1777.778", RING_CLK_PERIOD = "4000" }

[[mode]]
name = "shift"
sdc = ["sdc/saury_ttd_shift.sdc"]
vars = { CORE_CLK_PERIOD = "888.889", RX_CLK_PERIOD = "1777.778", RING_CLK_PERIOD = "4000" }

[frozen]
start = "build/grade1250/pnr/results/asap7/saury_ttd_1250/eco/6_final.def"
keep = ["ports", "pin_order"]
reason = "a derivative in another outline: ports and pin order stay release 1.6's; the die and the north pins' places move"

# THE DERIVATIVE'S OWN TARGETS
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

# Area is not bought with power: the base's 68.06 mW at 1.125 GHz (run r43) and 1%, the spread between
# layouts of one netlist (0.08 mW between two layouts of the 1.25 GHz grade).
[[goal]]
figure = "power_mw"
max = 68.7

# 228.96 x 108.00 um is 24,728 um2.
[[goal]]
figure = "die_area_um2"
max = 24800

# The patched bench compares STATUS.lane_tracked in full on every STATUS read, as for release 1.4.
[[goal]]
figure = "bench_min_lane_tracked_checks"
min = 7

[[goal]]
figure = "bench_max_lane_tracked_checks"
min = 37
