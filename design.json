{
  "top": "tcf",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_bank_arb.sv",
    "rtl/tcf_chain.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_exit_table.sv",
    "rtl/tcf_fetch_out.sv",
    "rtl/tcf_fill.sv",
    "rtl/tcf_lookup.sv",
    "rtl/tcf_miss.sv",
    "rtl/tcf_pred_queue.sv",
    "rtl/tcf_reg_port.sv",
    "rtl/tcf_regs.sv",
    "rtl/tcf_replace.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_return_stack.sv",
    "rtl/tcf_shadow.sv",
    "rtl/tcf_sram_data.sv",
    "rtl/tcf_sram_dir.sv",
    "rtl/tcf_sram_exit.sv",
    "rtl/tcf_sync.sv",
    "rtl/tcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcf_tb",
    "files": [
      "model/tcf_model.sv",
      "tb/tcf_port_checks.sv",
      "tb/tcf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=epochs +seed=2",
      "+test=miss +seed=3 +draws=8",
      "+test=fills +seed=4",
      "+test=shadow +seed=5",
      "+test=calls +seed=6",
      "+test=stalls +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_port +seed=9",
      "+test=cases +seed=10",
      "+test=random +seed=1 +draws=2",
      "+test=restart +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcf_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kaleidoscope-TCF requirements",
      "A20 Core notes"
    ]
  }
}
