{
  "top": "qot",
  "files": [
    "rtl/qot_pkg.sv",
    "rtl/qot_reset_sync.sv",
    "rtl/qot_clock_gate.sv",
    "rtl/qot_clkrst.sv",
    "rtl/qot_ingress.sv",
    "rtl/qot_issue.sv",
    "rtl/qot_table_ram.sv",
    "rtl/qot_bank.sv",
    "rtl/qot_result.sv",
    "rtl/qot_topk.sv",
    "rtl/qot_qstats.sv",
    "rtl/qot_ring_ram.sv",
    "rtl/qot_snapshot.sv",
    "rtl/qot_csr.sv",
    "rtl/qot.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qot_tb",
    "files": [
      "tb/qot_tb_pkg.sv",
      "tb/qot_event_order_check.sv",
      "tb/qot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=tlm_cut",
      "+test=list_order",
      "+test=snapshot",
      "+test=registers",
      "+test=refresh",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=case +cases=tests/cases/index.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qot_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qot_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
