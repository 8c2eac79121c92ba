{
  "top": "roi_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/lane_rx.sv",
    "rtl/reset_ctrl.sv",
    "rtl/hit_sorter.sv",
    "rtl/bypass_pipe.sv",
    "rtl/track_in.sv",
    "rtl/track_extrap.sv",
    "rtl/merge_layer.sv",
    "rtl/roi_merge.sv",
    "rtl/hit_match.sv",
    "rtl/frame_rebuild.sv",
    "rtl/reassembly.sv",
    "rtl/roi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "roi_engine_tb",
    "files": [
      "tb/roi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/extra"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config,errors",
      "+test=lanereset",
      "+test=linerate,random",
      "+test=overflow,overlimit",
      "+test=reset",
      "+test=short",
      "+test=timeout",
      "+test=keepall,keepflag",
      "+test=keepbank,keepedge",
      "+test=queuedcrc,bankcut +cases=tests/extra"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/roi_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ROI Selection Core v1.16 components"
    ]
  }
}
