{
  "top": "fernbird_ctc",
  "files": ["rtl/ctc_pkg.sv", "rtl/ctc_[!p]*.sv", "rtl/fernbird_ctc.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fernbird_ctc_tb",
    "files": ["tb/ctc_ref_pkg.sv", "tb/ctc_tb_*.sv", "tb/fernbird_ctc_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=collide +seed=4",
      "+test=aging +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=mbist +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ctc_ref_pkg.sv",
  "macros": ["ctc_bank", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fernbird_ctc/config.mk", "sdc": ["constraints/fernbird_ctc/flow.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["MBIST and LBIST overview, section MBIST: March algorithms for memories"]}
}
