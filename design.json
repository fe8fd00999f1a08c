{
  "top": "xlt_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/cdc_fifo.sv",
    "rtl/ing_port.sv",
    "rtl/eg_port.sv",
    "rtl/spi_slave.sv",
    "rtl/csr.sv",
    "rtl/cell_writer.sv",
    "rtl/lookup.sv",
    "rtl/replicator.sv",
    "rtl/queue_mgr.sv",
    "rtl/egress_reader.sv",
    "rtl/xlt_core.sv",
    "rtl/xlt_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "ing_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "egr_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xlt_tb",
    "files": [
      "model/xlt_model.sv",
      "tb/xlt_tables.sv",
      "tb/xlt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=spi",
      "+test=full",
      "+test=drain,dir_update",
      "+test=bist",
      "+test=resets",
      "+test=sweep +verilator+rand+reset+2",
      "+test=stall,stall_limit",
      "+test=tables",
      "+test=slots",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xlt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}