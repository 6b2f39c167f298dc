# Release 1.4: STATUS.lane_tracked and the metal revision, a functional change made in metal and vias alone on
# release 1.3's routed database. The design is the patched RTL and bench (build/eco/design.json, written by
# make change-src from design.json and the patches in eco/), files.synth the patched RTL resynthesized, and
# the layout the metal-only stage's variant from the edit list eco/lane_tracked.edits. Its cells, places,
# fill, pins, pin order and outline must equal release 1.3's, so that only wires and vias differ.
#   make change-layout, then
#   signoff run signoff/saury_ttd_lane_tracked.toml --out build/eco/signoff
include = ["signoff/saury_ttd.limits.toml", "signoff/saury_ttd_common.toml", "signoff/saury_ttd_modes.toml"]
name = "saury_ttd-lane_tracked"
design = "build/eco/design.json"

[vars]
results = "build/metal/lane_tracked/results/asap7/saury_ttd"
variant = "metal"
layout = "6_final"

[files]
synth = "build/eco/synth/saury_ttd.v"
def = "$results/$variant/$layout.def"
gds = "$results/$variant/6_final.gds"

[frozen]
start = "build/pnr/results/asap7/saury_ttd/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# THE CHANGE'S OWN TARGETS
# No cell of release 1.3 is added, removed, resized or moved: the change takes spares that are already placed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bench's copy compares STATUS.lane_tracked in full on every STATUS read it makes: runs reset_core,
# reset_rx, ring_csr and fifo_flags print their counts, the least of them 7 (ring_csr) and the most 37
# (reset_rx).
[[goal]]
figure = "bench_min_lane_tracked_checks"
min = 7

[[goal]]
figure = "bench_max_lane_tracked_checks"
min = 37
