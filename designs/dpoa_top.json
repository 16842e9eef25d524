{
  "top": "dpoa_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/stream_regs.sv",
    "rtl/stream_ingress.sv",
    "rtl/stream_sdp_store.sv",
    "rtl/stream_ebuf.sv",
    "rtl/stream_mult.sv",
    "rtl/stream_dpll.sv",
    "rtl/stream_egress.sv",
    "rtl/dpoa_stream.sv",
    "rtl/reset_sync.sv",
    "rtl/hec_check.sv",
    "rtl/xport_demux.sv",
    "rtl/lane_scrambler.sv",
    "rtl/link_assembler.sv",
    "rtl/dpoa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpoa_top_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "tb/dpoa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=table_reset",
      "+test=realloc",
      "+test=scrambler",
      "+test=config",
      "+test=secondary",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dpoa_stream"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpoa_top/config.mk",
    "sdc": [
      "constraints/dpoa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rtr_words_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
