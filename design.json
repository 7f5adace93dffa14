{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd.sv",
    "rtl/dpd_adapter.sv",
    "rtl/dpd_branch.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gates.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_fill.sv",
    "rtl/dpd_givens.sv",
    "rtl/dpd_icg.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_ram_adapter.sv",
    "rtl/dpd_ram_capture.sv",
    "rtl/dpd_ram_table.sv",
    "rtl/dpd_reader.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_reset.sv",
    "rtl/dpd_rls.sv",
    "rtl/dpd_split.sv",
    "rtl/dpd_status.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_term.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_pins.sv",
      "tb/dpd_tests_pkg.sv",
      "tb/dpd_checks.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=reset_burst",
      "+test=refuse",
      "+test=drain",
      "+test=pivot",
      "+test=history",
      "+test=status",
      "+test=order",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
