include = [
  "signoff/hallstatt_iso.limits.toml",
  "signoff/hallstatt_iso_sources.toml",
  "signoff/hallstatt_iso_common.toml",
]
design = "design.json"
patience = 4

[files]
synth = "build/hallstatt_iso/results/asap7/hallstatt_iso/base/1_2_yosys.v"
odb = "build/hallstatt_iso/results/asap7/hallstatt_iso/base/6_final.odb"
gds = "build/hallstatt_iso/results/asap7/hallstatt_iso/base/6_final.gds"
