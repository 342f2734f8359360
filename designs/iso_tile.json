{
  "top": "iso_tile",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_tower_store.sv",
    "rtl/iso_annulus_mask.sv",
    "rtl/iso_adder_tree.sv",
    "rtl/iso_tile.sv"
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
      "rtl/iso_reset_pipe.sv",
      "rtl/iso_lane_input.sv",
      "rtl/iso_issue.sv",
      "rtl/iso_sideband.sv",
      "rtl/iso_gather.sv",
      "rtl/iso_result_fifo.sv",
      "rtl/iso_sequencer.sv",
      "rtl/iso_config.sv",
      "rtl/iso_tower_input.sv",
      "rtl/hallstatt_iso.sv",
      "tb/hallstatt_iso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iso_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iso_tile/config.mk",
    "sdc": [
      "constraints/iso_tile.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
