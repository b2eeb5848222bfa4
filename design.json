{
  "top": "jocote_nce",
  "files": [
    "rtl/nce_pkg.sv",
    "rtl/jocote_nce.sv",
    "rtl/nce_clock_gate.sv",
    "rtl/nce_cmd_table.sv",
    "rtl/nce_cpl_merge.sv",
    "rtl/nce_csr.sv",
    "rtl/nce_ctrl_bridge.sv",
    "rtl/nce_range_fetch.sv",
    "rtl/nce_range_walker.sv",
    "rtl/nce_rd_ingest.sv",
    "rtl/nce_req_arb.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_rf_128x64.sv",
    "rtl/nce_seg_alloc.sv",
    "rtl/nce_skid.sv",
    "rtl/nce_sq_intake.sv",
    "rtl/nce_sram_256x128.sv",
    "rtl/nce_sram_256x64.sv",
    "rtl/nce_stage_buf.sv",
    "rtl/nce_sync2.sv",
    "rtl/nce_tag_table.sv",
    "rtl/nce_wr_drain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_jocote_nce",
    "files": [
      "model/nce_model.sv",
      "tb/tb_jocote_nce.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=limits",
      "+test=registers",
      "+test=inject",
      "+test=resets",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=write_hold",
      "+test=completion_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nce_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jocote_nce_func.sdc"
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
