{
  "top": "pmon",
  "files": [
    "rtl/pmon_math_pkg.sv",
    "rtl/pmon_slot_pkg.sv",
    "rtl/pmon.sv",
    "rtl/pmon_accum.sv",
    "rtl/pmon_apb.sv",
    "rtl/pmon_backend.sv",
    "rtl/pmon_backend_hold.sv",
    "rtl/pmon_banks.sv",
    "rtl/pmon_clock_gate.sv",
    "rtl/pmon_cordic.sv",
    "rtl/pmon_divider.sv",
    "rtl/pmon_fit.sv",
    "rtl/pmon_fit_multiplier.sv",
    "rtl/pmon_ingress.sv",
    "rtl/pmon_log.sv",
    "rtl/pmon_norm.sv",
    "rtl/pmon_regs.sv",
    "rtl/pmon_results.sv",
    "rtl/pmon_solver.sv",
    "rtl/pmon_solver_multiplier.sv",
    "rtl/pmon_solver_renorm.sv",
    "rtl/pmon_solver_term.sv",
    "rtl/pmon_sqrt.sv",
    "rtl/pmon_sram_256x32.sv",
    "rtl/pmon_sram_256x64.sv",
    "rtl/pmon_summary.sv",
    "rtl/pmon_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "pmon_tb",
    "files": [
      "tb/pmon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=malformed",
      "+test=overrun",
      "+test=saturation",
      "+test=hold",
      "+test=snapshot",
      "+test=regmap",
      "+test=idle_gates"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pmon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pmon.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
