{
  "top": "bme",
  "files": [
    "rtl/bme_pkg.sv",
    "rtl/bme_sram_256x128.sv",
    "rtl/bme_sram_256x64.sv",
    "rtl/bme_clock_gate.sv",
    "rtl/bme_sync.sv",
    "rtl/bme_reset_sync.sv",
    "rtl/bme_block_in.sv",
    "rtl/bme_hash_table.sv",
    "rtl/bme_window.sv",
    "rtl/bme_win_load.sv",
    "rtl/bme_pair.sv",
    "rtl/bme_refine.sv",
    "rtl/bme_cost.sv",
    "rtl/bme_ctrl.sv",
    "rtl/bme_ring.sv",
    "rtl/bme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk_in",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bme_tb",
    "files": [
      "tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=traffic",
      "+case=ties",
      "+case=edges",
      "+case=table",
      "+case=drops",
      "+case=ring",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=long_reset",
      "+case=cold_start",
      "+case=window_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bme_flow.sdc"
    ]
  },
  "goal": {
    "figure": "blocks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
