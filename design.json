{
  "top": "bulldog_acp",
  "files": [
    "rtl/bank_update.v",
    "rtl/bin_reorder.v",
    "rtl/bulldog_acp.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/config_regs.v",
    "rtl/fft.v",
    "rtl/fft_delay_memory.v",
    "rtl/fft_delay_register.v",
    "rtl/fft_stage.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/integration_lane.v",
    "rtl/pfb.v",
    "rtl/pfb_tap_sum.v",
    "rtl/pkt_decoder.v",
    "rtl/power_detector.v",
    "rtl/readout.v",
    "rtl/reset_sync.v",
    "rtl/result_mux.v",
    "rtl/scan_out_gate.v",
    "rtl/seg_sequencer.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_sp_256x32.v",
    "rtl/sram_sp_256x48.v",
    "rtl/sram_sp_256x64.v",
    "rtl/stitch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "scan_clk",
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
    "top": "bulldog_acp_tb",
    "files": [
      "tb/bulldog_acp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing3",
      "+test=spacing4_gap",
      "+test=random_mix",
      "+test=segments",
      "+test=multipass",
      "+test=two_sweeps",
      "+test=readback",
      "+test=coefficients",
      "+test=overrun",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_a.tcl",
    "sdc": [
      "sdc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
