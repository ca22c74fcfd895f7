{
  "top": "fsc_core",
  "files": [
    "build/fsc3/src/rtl/fsc_clock_gate.v",
    "build/fsc3/src/rtl/fsc_clock_mux.v",
    "build/fsc3/src/rtl/fsc_core.v",
    "build/fsc3/src/rtl/fsc_edge_decoder.v",
    "build/fsc3/src/rtl/fsc_host_parser.v",
    "build/fsc3/src/rtl/fsc_host_rx.v",
    "build/fsc3/src/rtl/fsc_image_fetch.v",
    "build/fsc3/src/rtl/fsc_lane.v",
    "build/fsc3/src/rtl/fsc_lane_reciprocal.v",
    "build/fsc3/src/rtl/fsc_lane_soft_light.v",
    "build/fsc3/src/rtl/fsc_output.v",
    "build/fsc3/src/rtl/fsc_reset_sync.v",
    "build/fsc3/src/rtl/fsc_ring.v",
    "build/fsc3/src/rtl/fsc_scan_out.v",
    "build/fsc3/src/rtl/fsc_sram_1p_256x32.v",
    "build/fsc3/src/rtl/fsc_sram_1p_256x48.v",
    "build/fsc3/src/rtl/fsc_sram_1p_256x64.v",
    "build/fsc3/src/rtl/fsc_sram_2p_256x32.v",
    "build/fsc3/src/rtl/fsc_stack_fetch.v",
    "build/fsc3/src/rtl/fsc_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "eng_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsc_tb",
    "files": [
      "build/fsc3/src/rtl/fsc_chip.v",
      "build/fsc3/src/tb/fsc_model.sv",
      "build/fsc3/src/tb/fsc_host_driver.sv",
      "build/fsc3/src/tb/fsc_ring_driver.sv",
      "build/fsc3/src/tb/fsc_engine_monitor.sv",
      "build/fsc3/src/tb/fsc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_core",
    "plusargs": [
      "+test=smoke +lanes=3",
      "+test=workload +lanes=3",
      "+test=operators +lanes=3",
      "+test=cache_invalidate +lanes=3",
      "+test=deep_group +lanes=3",
      "+test=wide_images +lanes=3",
      "+test=short_spans +lanes=3",
      "+test=pin_reset +lanes=3",
      "+test=core_reset +lanes=3",
      "+test=host_reset +lanes=3",
      "+test=engine_reset +lanes=3",
      "+test=stalls +lanes=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fsc3/src/tb/fsc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsc3/config.mk",
    "sdc": [
      "sdc/fsc_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpx_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
