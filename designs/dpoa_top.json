{
  "top": "dpoa_top",
  "files": [
    "build/dpoa_stream_eco2/src/rtl/clock_gate.sv",
    "build/dpoa_stream_eco2/src/rtl/sram_2p_128x64.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_regs.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_ingress.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_sdp_store.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_ebuf.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_mult.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_dpll.sv",
    "build/dpoa_stream_eco2/src/rtl/stream_egress.sv",
    "build/dpoa_stream_eco2/src/rtl/dpoa_stream.sv",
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
      "build/dpoa_stream_eco2/src/tb/dpoa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dpoa_stream_eco2/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=realloc",
      "+test=scrambler",
      "+test=config",
      "+test=secondary",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dpoa_stream_eco2/src/model/top_model.py",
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
