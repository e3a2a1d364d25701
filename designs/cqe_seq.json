{
  "top": "cqe_seq",
  "files": [
    "rtl/cqe_sync.sv",
    "rtl/cqe_clock_gate.sv",
    "rtl/cqe_sram_1rw_256x64.sv",
    "rtl/cqe_sram_1r1w_128x64.sv",
    "rtl/cqe_ring_node.sv",
    "rtl/cqe_seq.sv",
    "rtl/cqe_seq_ack.sv",
    "rtl/cqe_seq_arbiter.sv",
    "rtl/cqe_seq_ctx_queue.sv",
    "rtl/cqe_seq_fifo.sv",
    "rtl/cqe_seq_regs.sv",
    "rtl/cqe_seq_release.sv",
    "rtl/cqe_seq_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqe_tb",
    "files": [
      "rtl/cqe_sram_1rw_256x32.sv",
      "rtl/cqe_dist.sv",
      "rtl/cqe_dist_buffer.sv",
      "rtl/cqe_slice_bank.sv",
      "rtl/cqe_slice.sv",
      "rtl/cqe_top.sv",
      "rtl/cqe_top_regs.sv",
      "tb/cqe_ref_pkg.sv",
      "tb/cqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multipacket",
      "+test=backpressure",
      "+test=lookup",
      "+test=design_review",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=errors",
      "+test=cases"
    ],
    "instance": "dut.u_seq"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cqe_seq/config.mk",
    "sdc": [
      "constraints/cqe_seq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cqe_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
