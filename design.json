{
  "top": "itchen_pdec",
  "files": [
    "rtl/itchen_pdec.sv",
    "rtl/pdec_clock_gate.sv",
    "rtl/pdec_input.sv",
    "rtl/pdec_llr_xbar.sv",
    "rtl/pdec_metric.sv",
    "rtl/pdec_path.sv",
    "rtl/pdec_pe.sv",
    "rtl/pdec_psum.sv",
    "rtl/pdec_ram_1p_64x256.sv",
    "rtl/pdec_ram_1r1w_128x64.sv",
    "rtl/pdec_ram_1r1w_64x64.sv",
    "rtl/pdec_regs.sv",
    "rtl/pdec_reset_sync.sv",
    "rtl/pdec_sched.sv",
    "rtl/pdec_sync.sv",
    "rtl/pdec_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "itchen_pdec_tb",
    "files": [
      "tb/itchen_pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=review",
      "+test=errors",
      "+test=umax",
      "+test=stall",
      "+test=corners",
      "+test=unfrozen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
