{
  "top": "wic_lane",
  "files": [
    "rtl/lib/wic_sram_tile.sv",
    "rtl/lib/wic_clkgate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wic_lane_tb",
    "files": [
      "tb/wic_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=budget",
      "+test=bounds",
      "+test=backpressure",
      "+test=reset",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wic_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wic_lane/config.mk",
    "sdc": [
      "constraints/wic_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
