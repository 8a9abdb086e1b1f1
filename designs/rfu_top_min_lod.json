{
  "top": "rfu_top",
  "files": [
    "build/min_lod/src/rtl/rfu_pkg.sv",
    "build/min_lod/src/rtl/rfu_clock_gate.sv",
    "build/min_lod/src/rtl/rfu_reset_sync.sv",
    "build/min_lod/src/rtl/rfu_sram_256x34.sv",
    "build/min_lod/src/rtl/rfu_sram_256x32.sv",
    "build/min_lod/src/rtl/rfu_rf_128x64.sv",
    "build/min_lod/src/rtl/rfu_lod_clamp.sv",
    "build/min_lod/src/rtl/rfu_fb_rmw.sv",
    "build/min_lod/src/rtl/rfu_fb_queue.sv",
    "build/min_lod/src/rtl/rfu_fb_merger.sv",
    "build/min_lod/src/rtl/rfu_coalescer.sv",
    "build/min_lod/src/rtl/rfu_res_bank.sv",
    "build/min_lod/src/rtl/rfu_miss_queue.sv",
    "build/min_lod/src/rtl/rfu_skid_queue.sv",
    "build/min_lod/src/rtl/rfu_slice_config.sv",
    "build/min_lod/src/rtl/rfu_slice_result.sv",
    "build/min_lod/src/rtl/rfu_slice.sv",
    "build/min_lod/src/rtl/rfu_sync.sv",
    "build/min_lod/src/rtl/rfu_sram_256x128.sv",
    "build/min_lod/src/rtl/rfu_arb_rr.sv",
    "build/min_lod/src/rtl/rfu_gray_pointer.sv",
    "build/min_lod/src/rtl/rfu_cdc_fifo.sv",
    "build/min_lod/src/rtl/rfu_cdc_reset.sv",
    "build/min_lod/src/rtl/rfu_top_queue.sv",
    "build/min_lod/src/rtl/rfu_top_port_reg.sv",
    "build/min_lod/src/rtl/rfu_top_repeater.sv",
    "build/min_lod/src/rtl/rfu_l2_bank.sv",
    "build/min_lod/src/rtl/rfu_l2.sv",
    "build/min_lod/src/rtl/rfu_top_writeback.sv",
    "build/min_lod/src/rtl/rfu_fabric.sv",
    "build/min_lod/src/rtl/rfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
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
      "build/min_lod/src/model/rfu_model.sv",
      "build/min_lod/src/tb/rfu_tb_pkg.sv",
      "build/min_lod/src/tb/rfu_tb_axi.sv",
      "build/min_lod/src/tb/rfu_tb_pipe.sv",
      "build/min_lod/src/tb/rfu_tb.sv"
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
  "model": "build/min_lod/src/model/rfu_model.sv",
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
