{
  "top": "psf",
  "files": [
    "rtl/psf_reset_sync.v",
    "rtl/psf_sync.v",
    "rtl/psf_clock_gate.v",
    "rtl/psf_sram.v",
    "rtl/psf_ebuf.v",
    "rtl/psf_header.v",
    "rtl/psf_repack.v",
    "rtl/psf_queue.v",
    "rtl/psf_evq.v",
    "rtl/psf_window.v",
    "rtl/psf_egress.v",
    "rtl/psf_hash.v",
    "rtl/psf_pattern.v",
    "rtl/psf_column.v",
    "rtl/psf_table.v",
    "rtl/psf_merge.v",
    "rtl/psf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.888, "target_ns": 13.888},
    {"port": "word_clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "word_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "psf_tb",
    "files": ["model/psf_model.sv", "tb/psf_stimulus.sv", "tb/psf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=config", "+test=rules", "+test=framing",
                 "+test=backlog", "+test=overflow", "+test=word_reset", "+test=core_reset",
                 "+test=power_up", "+test=test_mode", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/psf_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/psf_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 12},
  "lineage": {"kind": "own", "documents": []}
}
