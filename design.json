{
  "top": "serifos_saic",
  "files": [
    "rtl/saic_sync.sv",
    "rtl/saic_reset_sync.sv",
    "rtl/saic_clock_gate.sv",
    "rtl/saic_sram.sv",
    "rtl/saic_ring.sv",
    "rtl/saic_intake.sv",
    "rtl/saic_sched.sv",
    "rtl/saic_corr_tsc.sv",
    "rtl/saic_corr_lane.sv",
    "rtl/saic_corr.sv",
    "rtl/saic_solver_multiplier.sv",
    "rtl/saic_solver_divider.sv",
    "rtl/saic_solver_datapath.sv",
    "rtl/saic_solver_sequencer.sv",
    "rtl/saic_solver.sv",
    "rtl/saic_whiten.sv",
    "rtl/saic_bm.sv",
    "rtl/saic_acs.sv",
    "rtl/saic_llr.sv",
    "rtl/saic_trellis.sv",
    "rtl/saic_llr_out.sv",
    "rtl/serifos_saic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eq",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "clk_ring",
      "period_ns": 38.461,
      "target_ns": 38.461
    }
  ],
  "reset": {
    "port": "rst_eq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "serifos_saic_tb",
    "files": [
      "tb/serifos_saic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +cases=tests/cases/directed",
      "+test=cuts",
      "+test=config",
      "+test=eq_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=transfer_ring",
      "+test=transfer_eq",
      "+test=phase_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/saic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}