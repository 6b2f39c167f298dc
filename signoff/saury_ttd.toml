include = ["signoff/saury_ttd.limits.toml", "signoff/saury_ttd_common.toml", "signoff/saury_ttd_modes.toml"]
design = "design.json"

# Release 1.3's design. The scripted ECO's variant of the routed design is the one signed off. A metal-only
# change is signed off from its own folder through signoff/saury_ttd_metal.toml, and the functional change
# of release 1.4 through signoff/saury_ttd_lane_tracked.toml.
[vars]
results = "build/pnr/results/asap7/saury_ttd"
variant = "eco"
layout = "6_final"

[files]
synth = "build/synth/saury_ttd.v"
def = "$results/$variant/$layout.def"
gds = "$results/$variant/6_final.gds"
