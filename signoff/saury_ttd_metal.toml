# A metal-only change on the release's routed database, signed off in full. Its cells, places, pins,
# pin order and outline must equal the release's, so that only wires and vias differ. Run it with the
# variant's folder, for example
#   signoff run signoff/saury_ttd_metal.toml -D results=build/metal/NAME/results/asap7/saury_ttd -D variant=metal \
#       --out build/metal/NAME/signoff
include = ["signoff/saury_ttd.toml"]
name = "saury_ttd"

[frozen]
start = "build/pnr/results/asap7/saury_ttd/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
