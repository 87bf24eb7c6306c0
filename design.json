{
  "top": "btb",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_slot.sv",
    "rtl/btb_bank.sv",
    "rtl/btb_lookup.sv",
    "rtl/btb_return_stack.sv",
    "rtl/btb_retire_stack.sv",
    "rtl/btb_inflight.sv",
    "rtl/btb_update.sv",
    "rtl/btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btb_tb",
    "files": [
      "tb/btb_tb_pkg.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=stack",
      "+test=reset",
      "+test=ids",
      "+test=epoch",
      "+test=update",
      "+test=reset_queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
