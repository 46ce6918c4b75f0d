{
  "top": "ctc_bank",
  "files": [
    "build/eco1/src/rtl/ctc_pkg.sv",
    "build/eco1/src/rtl/ctc_bank*.sv",
    "build/eco1/src/rtl/ctc_tcp_track.sv",
    "build/eco1/src/rtl/ctc_sram_*.sv",
    "build/eco1/src/rtl/ctc_clock_gate.sv"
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
      "build/eco1/src/rtl/ctc_sync.sv",
      "build/eco1/src/rtl/ctc_reset_sync.sv",
      "build/eco1/src/rtl/ctc_fifo.sv",
      "build/eco1/src/rtl/ctc_canon.sv",
      "build/eco1/src/rtl/ctc_hash.sv",
      "build/eco1/src/rtl/ctc_front.sv",
      "build/eco1/src/rtl/ctc_req_credit.sv",
      "build/eco1/src/rtl/ctc_req_xbar.sv",
      "build/eco1/src/rtl/ctc_rsp_xbar.sv",
      "build/eco1/src/rtl/ctc_ft_link.sv",
      "build/eco1/src/rtl/ctc_ager.sv",
      "build/eco1/src/rtl/ctc_mbist.sv",
      "build/eco1/src/rtl/ctc_regs.sv",
      "build/eco1/src/tb/models/ctc_revision_bit.v",
      "build/eco1/src/rtl/ctc_ring.sv",
      "build/eco1/src/rtl/fernbird_ctc.sv",
      "build/eco1/src/tb/models/fakeram_256x128.v",
      "build/eco1/src/tb/models/fakeram_256x64.v",
      "build/eco1/src/tb/ctc_ref_pkg.sv",
      "build/eco1/src/tb/ctc_tb_flow_pkg.sv",
      "build/eco1/src/tb/ctc_tb_keys_pkg.sv",
      "build/eco1/src/tb/ctc_tb_score_pkg.sv",
      "build/eco1/src/tb/fernbird_ctc_tb.sv"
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
  "spec": "build/eco1/src/doc/spec.rst",
  "model": "build/eco1/src/tb/ctc_ref_pkg.sv",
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
