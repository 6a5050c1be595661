{
  "top": "pusch_drm",
  "files": [
    "rtl/drm_pkg.sv",
    "rtl/break_table_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x256.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/llr_in_fifo.sv",
    "rtl/row_router.sv",
    "rtl/stream_setup.sv",
    "rtl/stream_agen.sv",
    "rtl/gather_buf.sv",
    "rtl/bank_arbiter.sv",
    "rtl/word_xbar.sv",
    "rtl/bank_slice.sv",
    "rtl/drain.sv",
    "rtl/cb_ctrl.sv",
    "rtl/desc_queue.sv",
    "rtl/event_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/pusch_drm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "pusch_drm_tb",
    "files": ["tests/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/pusch_drm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=modes", "+test=repeat", "+test=backpressure", "+test=desc_errors",
                 "+test=tags", "+test=core_reset", "+test=fab_reset", "+test=resets", "+test=small", "+test=idle",
                 "+test=cb_long"]
  },
  "spec": "doc/specification.rst",
  "model": "model/drm.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pusch_drm.func.sdc"]},
  "goal": {"figure": "bench_llr_rate_norep", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
