{
  "top": "hallstatt_iso",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_tower_store.sv",
    "rtl/iso_annulus_mask.sv",
    "rtl/iso_adder_tree.sv",
    "rtl/iso_tile.sv",
    "rtl/iso_reset_pipe.sv",
    "rtl/iso_lane_input.sv",
    "rtl/iso_issue.sv",
    "rtl/iso_sideband.sv",
    "rtl/iso_gather.sv",
    "rtl/iso_result_fifo.sv",
    "rtl/iso_sequencer.sv",
    "rtl/iso_config.sv",
    "rtl/iso_tower_input.sv",
    "rtl/hallstatt_iso.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.892, "target_ns": 0.892}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hallstatt_iso_tb",
    "files": ["tb/hallstatt_iso_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=events",
      "+test=config",
      "+test=geometry",
      "+test=reset",
      "+test=reset_edge",
      "+test=contention",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iso_model.py",
  "macros": ["iso_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/hallstatt_iso/config.mk", "sdc": ["constraints/hallstatt_iso.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
