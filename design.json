{
  "top": "wic_chip",
  "files": [
    "rtl/wic_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/pix_rx.sv",
    "rtl/pix_fifo.sv",
    "rtl/strip_wr.sv",
    "rtl/strip_buf.sv",
    "rtl/strip_rd.sv",
    "rtl/packer.sv",
    "rtl/lnk_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/wic_cfg.sv",
    "rtl/wic_clkrst.sv",
    "rtl/wic_core.sv",
    "rtl/wic_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "pix_clk",
      "period_ns": 47.058,
      "target_ns": 47.058
    },
    {
      "port": "lnk_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wic_chip_tb",
    "files": [
      "tb/wic_tb_pkg.sv",
      "tb/wic_spi_host.sv",
      "tb/wic_camera.sv",
      "tb/wic_formatter.sv",
      "tb/wic_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=config",
      "+test=directed",
      "+test=pixreset",
      "+test=lnkreset",
      "+test=sysreset",
      "+test=ready",
      "+test=errors",
      "+test=spi",
      "+test=fastpix",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wic_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "wic_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wic_chip/config.mk",
    "sdc": [
      "constraints/wic_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_tiles",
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
