{
  "top": "cmc",
  "files": [
    "rtl/cmc_pkg.sv",
    "rtl/cmc_sync.sv",
    "rtl/cmc_reset_sync.sv",
    "rtl/cmc_clock_gate.sv",
    "rtl/cmc_sram_1p.sv",
    "rtl/cmc_sram_2p.sv",
    "rtl/cmc_in.sv",
    "rtl/cmc_hist.sv",
    "rtl/cmc_median.sv",
    "rtl/cmc_add.sv",
    "rtl/cmc_subtract.sv",
    "rtl/cmc_norm.sv",
    "rtl/cmc_trace_buf.sv",
    "rtl/cmc_tap_bank.sv",
    "rtl/cmc_lane.sv",
    "rtl/cmc_out.sv",
    "rtl/cmc_ctrl.sv",
    "rtl/cmc_ring.sv",
    "rtl/cmc_regs.sv",
    "rtl/cmc_cdc.sv",
    "rtl/cmc_bist_collar.sv",
    "rtl/cmc_bist.sv",
    "rtl/cmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmc_tb",
    "files": [
      "model/cmc_model.sv",
      "tb/cmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=gap_sweep +seed=1",
      "+test=ring_traffic +seed=2",
      "+test=resets +seed=3",
      "+test=taps +seed=4",
      "+test=bist +seed=5",
      "+test=errors +seed=6",
      "+test=hold +seed=9",
      "+test=hold_window +seed=11",
      "+test=workload +hold=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cmc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cmc.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
