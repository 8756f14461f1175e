{
  "top": "vpu",
  "files": [
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_rf_bank.sv",
    "rtl/vpu_data_bank.sv",
    "rtl/vpu_op_queue.sv",
    "rtl/vpu_issue.sv",
    "rtl/vpu_rf.sv",
    "rtl/vpu_xbar.sv",
    "rtl/vpu_mac.sv",
    "rtl/vpu_alu.sv",
    "rtl/vpu_lsu.sv",
    "rtl/vpu_ret.sv",
    "rtl/vpu_csr.sv",
    "rtl/vpu_axi.sv",
    "rtl/vpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "tb/vpu_tb_pkg.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=stores",
      "+test=fill",
      "+test=hazards",
      "+test=ret",
      "+test=model",
      "+test=random +seed=1",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
