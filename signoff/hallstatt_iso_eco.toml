include = [
  "signoff/hallstatt_iso.limits.toml",
  "signoff/hallstatt_iso_sources.toml",
  "signoff/hallstatt_iso_common.toml",
]
name = "hallstatt_iso_eco"
design = "eco/design.json"
patience = 4

[vars]
synth = "build/eco/synth/results/asap7/hallstatt_iso/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/hallstatt_iso/results/asap7/hallstatt_iso/eco/6_final.odb"
gds = "build/hallstatt_iso/results/asap7/hallstatt_iso/eco/6_final.gds"

# The change is made in metal on the base, which make rebuilds and compares with its manifest first.
[frozen]
start = "build/hallstatt_iso/results/asap7/hallstatt_iso/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the reset configuration is changed by a metal-only ECO of the base, from V1 and M2 upwards"

# METAL-ONLY CHANGE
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

[[goal]]
figure = "nets_rerouted"
