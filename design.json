{
  "top": "machakos_div",
  "files": [
    "rtl/div_constants_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/split_multiplier.sv",
    "rtl/split_accumulator.sv",
    "rtl/cordic_vector.sv",
    "rtl/cordic_rotate.sv",
    "rtl/host_regen.sv",
    "rtl/adapt_engine.sv",
    "rtl/input_join.sv",
    "rtl/delay_line.sv",
    "rtl/host_output.sv",
    "rtl/fft_buffers.sv",
    "rtl/fft_engine.sv",
    "rtl/channel_estimator.sv",
    "rtl/mrc_combiner.sv",
    "rtl/axi_regs.sv",
    "rtl/domain_bridge.sv",
    "rtl/machakos_div.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.398,
      "target_ns": 8.398
    },
    {
      "port": "reg_clk",
      "period_ns": 16.796,
      "target_ns": 16.796
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "machakos_div_tb",
    "files": [
      "tb/machakos_div_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=restart",
      "+test=delay +d=0",
      "+test=delay +d=113",
      "+test=delay +d=511 +pair_interval=160",
      "+test=reference",
      "+test=slope",
      "+test=tones",
      "+test=axi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/machakos_div_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
