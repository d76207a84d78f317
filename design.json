{
  "top": "valongo_ede",
  "files": [
    "rtl/ede_pkg.sv",
    "rtl/edge_detect.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regs.sv",
    "rtl/window.sv",
    "rtl/control.sv",
    "rtl/stream_in.sv",
    "rtl/capture.sv",
    "rtl/frame_bank.sv",
    "rtl/frame_mem.sv",
    "rtl/accum_ram.sv",
    "rtl/accum_mem.sv",
    "rtl/fft_agu.sv",
    "rtl/fft_bank_address.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_read_crossbar.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_write_crossbar.sv",
    "rtl/fft_engine.sv",
    "rtl/xspec_lane.sv",
    "rtl/xspec.sv",
    "rtl/normalize.sv",
    "rtl/peak_magnitude.sv",
    "rtl/peak.sv",
    "rtl/fine_div.sv",
    "rtl/fine_cordic.sv",
    "rtl/fine.sv",
    "rtl/valongo_ede.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valongo_ede_tb",
    "files": [
      "tb/valongo_ede_tb.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=captures",
      "+test=loopback",
      "+test=wrap",
      "+test=streams",
      "+test=edges",
      "+test=abort",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_sweep",
      "+test=random_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ede_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
