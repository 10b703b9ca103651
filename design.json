{
  "top": "charente_ce",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/recip_unit.sv",
    "rtl/mac_lane.sv",
    "rtl/apb_regs.sv",
    "rtl/slot_ctrl.sv",
    "rtl/rx_intake.sv",
    "rtl/midamble_store.sv",
    "rtl/system_builder.sv",
    "rtl/diag_loader.sv",
    "rtl/block_normalizer.sv",
    "rtl/ldl_solver.sv",
    "rtl/estimate_out.sv",
    "rtl/profile_smoother.sv",
    "rtl/memory_test.sv",
    "rtl/charente_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.512, "target_ns": 7.512},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "charente_ce_tb",
    "files": ["tb/charente_ce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency1",
      "+test=latency4",
      "+test=latency8",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=prof_collide",
      "+test=apb_errors",
      "+test=framing",
      "+test=extremes",
      "+test=memory_test"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/charente_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
