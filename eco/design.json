{
  "top": "charente_ce",
  "files": [
    "build/eco1/source/rtl/clock_gate.sv",
    "build/eco1/source/rtl/sync_cell.sv",
    "build/eco1/source/rtl/reset_sync.sv",
    "build/eco1/source/rtl/sram_sp_256x32.sv",
    "build/eco1/source/rtl/sram_tp_256x32.sv",
    "build/eco1/source/rtl/recip_unit.sv",
    "build/eco1/source/rtl/mac_lane.sv",
    "build/eco1/source/rtl/apb_regs.sv",
    "build/eco1/source/rtl/slot_ctrl.sv",
    "build/eco1/source/rtl/rx_intake.sv",
    "build/eco1/source/rtl/midamble_store.sv",
    "build/eco1/source/rtl/system_builder.sv",
    "build/eco1/source/rtl/diag_loader.sv",
    "build/eco1/source/rtl/block_normalizer.sv",
    "build/eco1/source/rtl/ldl_solver.sv",
    "build/eco1/source/rtl/estimate_out.sv",
    "build/eco1/source/rtl/profile_smoother.sv",
    "build/eco1/source/rtl/memory_test.sv",
    "build/eco1/source/rtl/charente_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "charente_ce_tb",
    "files": [
      "build/eco1/source/tb/charente_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eco1/func.sdc",
      "constraints/eco1/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
