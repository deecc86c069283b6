{
  "top": "exu_pipe",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/exu_adder.sv",
    "rtl/exu_age_matrix.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_credit.sv",
    "rtl/exu_decode.sv",
    "rtl/exu_dispatch.sv",
    "rtl/exu_iq.sv",
    "rtl/exu_iq_entry.sv",
    "rtl/exu_iq_source.sv",
    "rtl/exu_kill.sv",
    "rtl/exu_operand.sv",
    "rtl/exu_pipe.sv",
    "rtl/exu_result.sv",
    "rtl/exu_shifter.sv",
    "rtl/exu_wake_match.sv",
    "rtl/exu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kudus_exu_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_cell.sv",
      "rtl/kudus_config.sv",
      "rtl/kudus_exu.sv",
      "rtl/kudus_load.sv",
      "rtl/kudus_reset.sv",
      "rtl/kudus_steer.sv",
      "model/exu_model_pkg.sv",
      "tb/kudus_exu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss_storm",
      "+test=modes",
      "+test=reset",
      "+test=credits",
      "+test=directed",
      "+test=test_clock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/exu_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/exu_pipe.mk",
    "sdc": [
      "constraints/exu_pipe.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
