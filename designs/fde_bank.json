{
  "top": "fde_bank",
  "files": [
    "rtl/common/fde_clock_gate.v",
    "rtl/common/fde_cmul.v",
    "rtl/common/fde_reset_sync.v",
    "rtl/common/fde_sram_1p.v",
    "rtl/common/fde_sram_2p.v",
    "rtl/common/fde_sync.v",
    "rtl/common/fde_twiddle_rom.v",
    "rtl/bank/fde_bank.v",
    "rtl/bank/fde_bank_ring.v",
    "rtl/bank/fde_bank_schedule.v",
    "rtl/bank/fde_binstore.v",
    "rtl/bank/fde_detect.v",
    "rtl/bank/fde_fft64.v",
    "rtl/bank/fde_fft64_stage.v",
    "rtl/bank/fde_history.v",
    "rtl/bank/fde_ifft64.v",
    "rtl/bank/fde_ifft64_stage.v",
    "rtl/bank/fde_logpow.v",
    "rtl/bank/fde_median.v",
    "rtl/bank/fde_median_sort.v",
    "rtl/bank/fde_median_merge.v",
    "rtl/bank/fde_median_select.v"
  ],
  "inc": [
    "rtl/bank"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.516,
      "target_ns": 6.516
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "rtl/common/fde_clock_mux.v",
      "rtl/top/fde_adc_if.v",
      "rtl/top/fde_analysis.v",
      "rtl/top/fde_crossbar.v",
      "rtl/top/fde_mask.v",
      "rtl/top/fde_radix4_fwd.v",
      "rtl/top/fde_radix4_inv.v",
      "rtl/top/fde_synthesis.v",
      "rtl/top/fde_top.v",
      "rtl/top/fde_top_ring.v",
      "rtl/top/fde_window_rom.v",
      "tb/fde_tb.sv"
    ],
    "inc": [
      "rtl/bank"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=ring,merge_lane",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=sweep_ring",
      "+test=sweep_reset",
      "+test=sweep_status,status_period",
      "+test=update",
      "+test=cadence",
      "+test=restart,restart_phase",
      "+test=overload",
      "+test=test_mode,median_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fde_bank/setup.tcl",
    "sdc": [
      "constraints/fde_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
