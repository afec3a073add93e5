{
  "top": "hme",
  "files": [
    "rtl/hme_arith_pkg.sv",
    "rtl/hme_pkg.sv",
    "rtl/hme_regs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hme_ahb_slave.sv",
    "rtl/hme_bridge.sv",
    "rtl/hme_context.sv",
    "rtl/hme_coupling.sv",
    "rtl/hme_divide.sv",
    "rtl/hme_exp.sv",
    "rtl/hme_fma.sv",
    "rtl/hme_fma_multiplier.sv",
    "rtl/hme_host_regs.sv",
    "rtl/hme_leading_zeros.sv",
    "rtl/hme_microcode.sv",
    "rtl/hme_pick.sv",
    "rtl/hme_sequencer.sv",
    "rtl/hme_skid_buffer.sv",
    "rtl/hme_solver_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/hme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hme_tb",
    "files": [
      "tb/hme_reference_pkg.sv",
      "tb/hme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=streams +seed=1",
      "+test=streams +seed=2",
      "+test=ahb",
      "+test=collide +seed=3",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_fab +seed=4",
      "+test=reset_both +seed=5",
      "+test=bridge +seed=6",
      "+test=window +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hme_model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_norton_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}