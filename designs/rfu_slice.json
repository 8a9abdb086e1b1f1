{
  "top": "rfu_slice",
  "files": [
    "rtl/rfu_pkg.sv",
    "rtl/rfu_clock_gate.sv",
    "rtl/rfu_reset_sync.sv",
    "rtl/rfu_sram_256x34.sv",
    "rtl/rfu_sram_256x32.sv",
    "rtl/rfu_rf_128x64.sv",
    "rtl/rfu_lod_clamp.sv",
    "rtl/rfu_fb_rmw.sv",
    "rtl/rfu_fb_queue.sv",
    "rtl/rfu_fb_merger.sv",
    "rtl/rfu_coalescer.sv",
    "rtl/rfu_res_bank.sv",
    "rtl/rfu_miss_queue.sv",
    "rtl/rfu_skid_queue.sv",
    "rtl/rfu_slice_config.sv",
    "rtl/rfu_slice_result.sv",
    "rtl/rfu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfu_tb",
    "files": [
      "rtl/rfu_sync.sv",
      "rtl/rfu_sram_256x128.sv",
      "rtl/rfu_arb_rr.sv",
      "rtl/rfu_gray_pointer.sv",
      "rtl/rfu_cdc_fifo.sv",
      "rtl/rfu_cdc_reset.sv",
      "rtl/rfu_top_queue.sv",
      "rtl/rfu_top_port_reg.sv",
      "rtl/rfu_top_req_port.sv",
      "rtl/rfu_top_repeater.sv",
      "rtl/rfu_l2_bank.sv",
      "rtl/rfu_l2.sv",
      "rtl/rfu_top_writeback.sv",
      "rtl/rfu_fabric.sv",
      "rtl/rfu_top.sv",
      "model/rfu_model.sv",
      "tb/rfu_tb_pkg.sv",
      "tb/rfu_tb_axi.sv",
      "tb/rfu_tb_pipe.sv",
      "tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=invalidate",
      "+test=feedback",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_start",
      "+test=share",
      "+test=min_lod"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rfu_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfu_slice/config.mk",
    "sdc": [
      "constraints/rfu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
