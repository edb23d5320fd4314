{
  "top": "woad_sfb",
  "files": [
    "rtl/sfb_pkg.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_sram_2p.sv",
    "rtl/sfb_input_buffer.sv",
    "rtl/sfb_credit.sv",
    "rtl/sfb_scheduler.sv",
    "rtl/sfb_idft.sv",
    "rtl/sfb_engine.sv",
    "rtl/sfb_coarse_buffer.sv",
    "rtl/sfb_output.sv",
    "rtl/sfb_ring.sv",
    "rtl/woad_sfb.sv"
  ],
  "inc": ["rtl"],
  "defines": {"SFB_TAPS": "6", "SFB_BANKS_256": "1"},
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sfb_tb",
    "files": ["tb/sfb_tb_pkg.sv", "tb/sfb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=latency +case=latency",
      "+test=swap_divide +case=swap_divide",
      "+test=swap_merge +case=swap_merge",
      "+test=full_scale +case=full_scale",
      "+test=commit_rules +case=commit_rules",
      "+test=underflow +case=underflow",
      "+test=overflow +case=overflow",
      "+test=core_reset +case=core_reset",
      "+test=ring_reset +case=ring_reset",
      "+test=credit_window +case=credit_window",
      "+test=random +case=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfb_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_output", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
