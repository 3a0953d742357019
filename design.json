{
  "top": "plrx",
  "files": [
    "rtl/plrx_pkg.sv",
    "rtl/plrx_clock_mux.sv",
    "rtl/plrx_clock_gate.sv",
    "rtl/plrx_sync.sv",
    "rtl/plrx_reset_sync.sv",
    "rtl/plrx_mbist_collar.sv",
    "rtl/plrx_sram_2p_512x32.sv",
    "rtl/plrx_sram_1p_256x48.sv",
    "rtl/plrx_sram_1p_512x64.sv",
    "rtl/plrx_sram_1p_256x64.sv",
    "rtl/plrx_afe_capture.sv",
    "rtl/plrx_sample_fifo.sv",
    "rtl/plrx_decimator.sv",
    "rtl/plrx_fft.sv",
    "rtl/plrx_equalizer_ring.sv",
    "rtl/plrx_equalizer.sv",
    "rtl/plrx_demapper.sv",
    "rtl/plrx_deinterleaver.sv",
    "rtl/plrx_viterbi.sv",
    "rtl/plrx_gf_multiply.sv",
    "rtl/plrx_rs_decoder.sv",
    "rtl/plrx_stream_out.sv",
    "rtl/plrx_ahb_slave.sv",
    "rtl/plrx_ahb_bridge.sv",
    "rtl/plrx_registers.sv",
    "rtl/plrx_mbist.sv",
    "rtl/plrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "afe_clk",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "hclk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plrx_tb",
    "files": [
      "tb/plrx_tb_checks.sv",
      "tb/plrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset_phases",
      "+test=mixed_maps",
      "+test=drift",
      "+test=resets",
      "+test=lms_update",
      "+test=mbist",
      "+test=reset_ahb",
      "+test=stream_stall",
      "+test=ahb_access",
      "+test=lagged_phases +lag=276 +lag_mask=6",
      "+test=lagged_phases +lag=260 +lag_mask=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plrx_modem.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/plrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_tones_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
