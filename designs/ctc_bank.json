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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fernbird_ctc_tb",
    "files": [
      "rtl/ctc_sync.sv",
      "rtl/ctc_reset_sync.sv",
      "rtl/ctc_fifo.sv",
      "rtl/ctc_issue_window.sv",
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
      "tb/models/ctc_revision_bit.v",
      "rtl/ctc_ring.sv",
      "rtl/fernbird_ctc.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/ctc_ref_pkg.sv",
      "tb/ctc_tb_flow_pkg.sv",
      "tb/ctc_tb_keys_pkg.sv",
      "tb/ctc_tb_score_pkg.sv",
      "tb/fernbird_ctc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 11,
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
      "+test=mbist +sram_fault=g_bank[2].u_bank.g_way[1].u_state_a +fault_macro=15",
      "+test=mbist +sram_fault=g_bank[4].u_bank.g_way[0].u_state_b +fault_macro=28"
    ],
    "instance": "dut.g_bank[0].u_bank"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ctc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctc_bank/config.mk",
    "sdc": [
      "constraints/ctc_bank/flow.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MBIST and LBIST overview, section MBIST: March algorithms for memories"
    ]
  }
}
