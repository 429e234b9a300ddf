{
  "top": "fpv_top",
  "files": [
    "build/eco/rtl/common/fpv_clock_gate.v",
    "build/eco/rtl/common/fpv_reset_sync.v",
    "build/eco/rtl/common/fpv_sram_256x32.v",
    "build/eco/rtl/common/fpv_sram_256x64.v",
    "build/eco/rtl/common/fpv_sram_512x32.v",
    "build/eco/rtl/common/fpv_sync_bit.v",
    "build/eco/rtl/chain/fpv_chain.v",
    "build/eco/rtl/chain/fpv_cir_bank_ctrl.v",
    "build/eco/rtl/chain/fpv_correlator.v",
    "build/eco/rtl/chain/fpv_first_path.v",
    "build/eco/rtl/chain/fpv_phase_cordic.v",
    "build/eco/rtl/chain/fpv_report.v",
    "build/eco/rtl/chain/fpv_round_timeline.v",
    "build/eco/rtl/chain/fpv_sample_fifo.v",
    "build/eco/rtl/chain/fpv_sign_queue.v",
    "build/eco/rtl/chain/fpv_tap_pair.v",
    "build/eco/rtl/top/fpv_angle_checker.v",
    "build/eco/rtl/top/fpv_angle_eval.v",
    "build/eco/rtl/top/fpv_apb_bridge.v",
    "build/eco/rtl/top/fpv_apb_core.v",
    "build/eco/rtl/top/fpv_apb_slave.v",
    "build/eco/rtl/top/fpv_regs.v",
    "build/eco/rtl/top/fpv_report_collect.v",
    "build/eco/rtl/top/fpv_result_unit.v",
    "build/eco/rtl/top/fpv_sign_intake.v",
    "build/eco/rtl/top/fpv_sign_streamer.v",
    "build/eco/rtl/top/fpv_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_rx",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_apb",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpv_tb",
    "files": [
      "build/eco/model/fpv_model_pkg.sv",
      "build/eco/tb/fpv_stim_pkg.sv",
      "build/eco/tb/fpv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=fp_edges",
      "+test=fp_spread",
      "+test=mismatch",
      "+test=sign_flow",
      "+test=reg_rounds",
      "+test=backpressure",
      "+test=apb_map",
      "+test=reset_alone",
      "+test=reset_sweep_apb",
      "+test=reset_sweep_fifo"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/fpv_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fpv_chain"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fpv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdict_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
