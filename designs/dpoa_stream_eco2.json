{
  "top": "dpoa_stream",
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
    "build/dpoa_stream_eco2/src/rtl/dpoa_stream.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpoa_stream_tb",
    "files": ["sim/fakeregfile_128x64.sv", "build/dpoa_stream_eco2/src/tb/dpoa_stream_tb.sv"],
    "inc": [],
    "data": ["build/dpoa_stream_eco2/src/tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=enable", "+test=halfrate",
                 "+test=secondary", "+test=startup", "+test=align", "+test=alarms", "+test=fullfill",
                 "+test=mask", "+test=random +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "build/dpoa_stream_eco2/src/model/stream_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dpoa_stream/config.mk", "sdc": ["constraints/dpoa_stream.func.sdc"]},
  "goal": {"figure": "bench_in_words_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
