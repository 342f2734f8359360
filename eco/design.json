{
  "top": "hallstatt_iso",
  "files": [
    "build/eco/src/rtl/iso_pkg.sv",
    "build/eco/src/rtl/iso_clock_gate.sv",
    "build/eco/src/rtl/iso_tower_store.sv",
    "build/eco/src/rtl/iso_annulus_mask.sv",
    "build/eco/src/rtl/iso_adder_tree.sv",
    "build/eco/src/rtl/iso_tile.sv",
    "build/eco/src/rtl/iso_reset_pipe.sv",
    "build/eco/src/rtl/iso_lane_input.sv",
    "build/eco/src/rtl/iso_issue.sv",
    "build/eco/src/rtl/iso_sideband.sv",
    "build/eco/src/rtl/iso_gather.sv",
    "build/eco/src/rtl/iso_result_fifo.sv",
    "build/eco/src/rtl/iso_sequencer.sv",
    "build/eco/src/rtl/iso_config.sv",
    "build/eco/src/rtl/iso_tower_input.sv",
    "build/eco/src/rtl/hallstatt_iso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.892,
      "target_ns": 0.892
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hallstatt_iso_tb",
    "files": [
      "build/eco/src/tb/hallstatt_iso_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=events",
      "+test=config",
      "+test=geometry",
      "+test=reset",
      "+test=contention",
      "+test=cases +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/iso_model.py",
  "macros": [
    "iso_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hallstatt_iso/config.mk",
    "sdc": [
      "constraints/hallstatt_iso.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
