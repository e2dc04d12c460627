{
  "top": "gsb",
  "files": [
    "build/gsb_eco2/src/rtl/gsb_clock_gate.sv",
    "build/gsb_eco2/src/rtl/gsb_sync.sv",
    "build/gsb_eco2/src/rtl/gsb_reset_sync.sv",
    "build/gsb_eco2/src/rtl/gsb_sram_64x64.sv",
    "build/gsb_eco2/src/rtl/gsb_data_array.sv",
    "build/gsb_eco2/src/rtl/gsb_line_cam.sv",
    "build/gsb_eco2/src/rtl/gsb_region_tracker.sv",
    "build/gsb_eco2/src/rtl/gsb_store_pipe.sv",
    "build/gsb_eco2/src/rtl/gsb_load_pipe.sv",
    "build/gsb_eco2/src/rtl/gsb_drain.sv",
    "build/gsb_eco2/src/rtl/gsb_fill_pipe.sv",
    "build/gsb_eco2/src/rtl/gsb_cfg_node.sv",
    "build/gsb_eco2/src/rtl/gsb_cfg_crossing.sv",
    "build/gsb_eco2/src/rtl/gsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gsb_tb",
    "files": [
      "build/gsb_eco2/src/model/gsb_ref_pkg.sv",
      "build/gsb_eco2/src/tb/gsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=regions",
      "+test=drain",
      "+test=full",
      "+test=config",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset_ctrl",
      "+test=ring_reset_snapshot",
      "+test=core_reset_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/gsb_eco2/src/model/gsb_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsb/setup.tcl",
    "sdc": [
      "constraints/gsb.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}