{
  "top": "kinsale_tsu",
  "files": ["rtl/config/q24.sv", "rtl/kinsale_pkg.sv", "rtl/sync_bit.sv", "rtl/sync_bit_clear.sv", "rtl/reset_sync.sv", "rtl/reset_select.sv",
            "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/lock_catch.sv", "rtl/clock_reset.sv", "rtl/pll_wrapper.sv",
            "rtl/top_*.sv", "rtl/ef_sram.sv", "rtl/event_file.sv", "rtl/decl_*.sv",
            "rtl/provide_input.sv", "rtl/provide_arbiter.sv", "rtl/reg_port.sv", "rtl/core_regs.sv",
            "rtl/queue_sram.sv", "rtl/bank_*.sv", "rtl/sched_bank.sv", "rtl/kinsale_tsu.sv"],
  "inc": [],
  "clocks": [{"port": "clk_ref", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "clk_test", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kinsale_tsu_tb",
    "files": ["views/cluster_pll_ctrl.sv", "views/cluster_pll.v", "views/sram_1r1w_128x64.v",
              "views/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/asap7_cells.sv",
              "model/kinsale_model_pkg.sv", "tb/head_wait_pkg.sv", "tb/kinsale_tsu_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=chains", "+test=counted", "+test=eventfile", "+test=resets", "+test=registers",
                 "+test=appends", "+test=testmode", "+test=heads"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kinsale_model_pkg.sv",
  "macros": ["sched_bank", "sram_1r1w_128x64", "cluster_pll", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/kinsale_tsu/config.mk", "sdc": ["constraints/kinsale_tsu.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
