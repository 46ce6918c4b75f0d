{
  "top": "fernbird_ctc",
  "files": [
    "rtl/ctc_pkg.sv",
    "rtl/ctc_[!p]*.sv",
    "rtl/fernbird_ctc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "CTC_NUM_BANKS": "8"
  },
  "bench": {
    "top": "fernbird_ctc_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/ctc_ref_pkg.sv",
      "tb/ctc_tb_flow_pkg.sv",
      "tb/ctc_tb_keys_pkg.sv",
      "tb/ctc_tb_score_pkg.sv",
      "tb/fernbird_ctc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CTC_NUM_BANKS": "8"
    },
    "data": [],
    "seconds": 24,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backpressure +seed=4",
      "+test=collide +seed=5",
      "+test=aging +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=mbist",
      "+test=mbist +sram_fault=g_bank[6].u_bank.g_way[1].u_state_a +fault_macro=39",
      "+test=mbist +sram_fault=g_bank[7].u_bank.g_way[0].u_state_b +fault_macro=46"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ctc_ref_pkg.sv",
  "macros": [
    "ctc_bank",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fernbird_ctc/config.mk",
    "sdc": [
      "constraints/fernbird_ctc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MBIST and LBIST overview, section MBIST: March algorithms for memories"
    ]
  }
}
