{
  "top": "rfu_slice",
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
    "build/min_lod/src/rtl/rfu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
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
      "build/min_lod/src/rtl/rfu_top.sv",
      "build/min_lod/src/model/rfu_model.sv",
      "build/min_lod/src/tb/rfu_tb_pkg.sv",
      "build/min_lod/src/tb/rfu_tb_axi.sv",
      "build/min_lod/src/tb/rfu_tb_pipe.sv",
      "build/min_lod/src/tb/rfu_tb.sv"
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
  "model": "build/min_lod/src/model/rfu_model.sv",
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
