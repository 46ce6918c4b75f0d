{
  "top": "ctc_bank",
  "files": [
    "rtl/ctc_pkg.sv",
    "rtl/ctc_bank*.sv",
    "rtl/ctc_tcp_track.sv",
    "rtl/ctc_sram_*.sv",
    "rtl/ctc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fernbird_ctc_tb",
    "instance": "dut.g_bank[0].u_bank",
    "files": [
      "rtl/ctc_sync.sv",
      "rtl/ctc_reset_sync.sv",
      "rtl/ctc_fifo.sv",
      "rtl/ctc_canon.sv",
      "rtl/ctc_hash.sv",
      "rtl/ctc_front.sv",
      "rtl/ctc_req_credit.sv",
      "rtl/ctc_req_xbar.sv",
      "rtl/ctc_rsp_xbar.sv",
      "rtl/ctc_ft_link.sv",
      "rtl/ctc_ager.sv",
      "rtl/ctc_mbist.sv",
      "rtl/ctc_regs.sv",
      "rtl/ctc_ring.sv",
      "rtl/fernbird_ctc.sv",
      "tb/ctc_ref_pkg.sv",
      "tb/ctc_tb_*.sv",
      "tb/fernbird_ctc_tb.sv"
    ],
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
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ctc_bank/config.mk", "sdc": ["constraints/ctc_bank/flow.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["MBIST and LBIST overview, section MBIST: March algorithms for memories"]}
}
