{
  "top": "sched_bank",
  "files": [
    "rtl/config/q24.sv",
    "rtl/kinsale_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_sram.sv",
    "rtl/bank_*.sv",
    "rtl/sched_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kinsale_tsu_tb",
    "files": [
      "views/cluster_pll_ctrl.sv",
      "model/kinsale_model_pkg.sv",
      "rtl/sync_bit.sv",
      "rtl/sync_bit_clear.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/top_clock_buffer.sv",
      "rtl/pll_wrapper.sv",
      "rtl/ef_sram.sv",
      "rtl/event_file.sv",
      "rtl/decl_*.sv",
      "rtl/provide_input.sv",
      "rtl/provide_arbiter.sv",
      "rtl/reg_port.sv",
      "rtl/core_regs.sv",
      "rtl/lock_catch.sv",
      "rtl/clock_reset.sv",
      "rtl/kinsale_tsu.sv",
      "views/cluster_pll.v",
      "views/sram_1r1w_128x64.v",
      "views/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/head_wait_pkg.sv",
      "tb/kinsale_tsu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +period_ns=10",
      "+test=latency +period_ns=10",
      "+test=random +seed=1 +period_ns=10",
      "+test=random +seed=2 +period_ns=10",
      "+test=chains +period_ns=10",
      "+test=counted +period_ns=10",
      "+test=eventfile +period_ns=10",
      "+test=resets +period_ns=10",
      "+test=registers +period_ns=10",
      "+test=appends +period_ns=10",
      "+test=testmode +period_ns=10",
      "+test=heads +period_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sched_bank/config.mk",
    "sdc": [
      "constraints/sched_bank.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
