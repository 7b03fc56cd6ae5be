{
  "top": "mau",
  "files": [
    "rtl/mau_clock_gate.sv",
    "rtl/mau_sync.sv",
    "rtl/mau_reset_sync.sv",
    "rtl/mau_digit_stage.sv",
    "rtl/mau_array_quotient.sv",
    "rtl/mau_array.sv",
    "rtl/mau_working_bank.sv",
    "rtl/mau_operand_bank.sv",
    "rtl/mau_load_store.sv",
    "rtl/mau_context.sv",
    "rtl/mau_scheduler.sv",
    "rtl/mau_core_port.sv",
    "rtl/mau_apb_bridge.sv",
    "rtl/mau_regfile.sv",
    "rtl/mau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mau_tb",
    "files": [
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=addsub",
      "+test=shared",
      "+test=queue",
      "+test=errors",
      "+test=hazards",
      "+test=registers",
      "+test=resets",
      "+test=reset_core",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mau_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mau_func.sdc"
    ]
  },
  "goal": {
    "figure": "mul1024_stage_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}