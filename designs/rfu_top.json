{
  "top": "rfu_top",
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
    "rtl/rfu_slice.sv",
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
    "rtl/rfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_fabric",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfu_tb",
    "files": [
      "model/rfu_model.sv",
      "tb/rfu_tb_pkg.sv",
      "tb/rfu_tb_axi.sv",
      "tb/rfu_tb_pipe.sv",
      "tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "rfu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfu_top/config.mk",
    "sdc": [
      "constraints/rfu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
