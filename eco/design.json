{
  "top": "valongo_ede",
  "files": [
    "build/valongo_ede_meco/src/rtl/ede_pkg.sv",
    "build/valongo_ede_meco/src/rtl/edge_detect.sv",
    "build/valongo_ede_meco/src/rtl/reset_sync.sv",
    "build/valongo_ede_meco/src/rtl/clock_gate.sv",
    "build/valongo_ede_meco/src/rtl/regs.sv",
    "build/valongo_ede_meco/src/rtl/window.sv",
    "build/valongo_ede_meco/src/rtl/control.sv",
    "build/valongo_ede_meco/src/rtl/stream_in.sv",
    "build/valongo_ede_meco/src/rtl/capture.sv",
    "build/valongo_ede_meco/src/rtl/frame_bank.sv",
    "build/valongo_ede_meco/src/rtl/frame_mem.sv",
    "build/valongo_ede_meco/src/rtl/accum_ram.sv",
    "build/valongo_ede_meco/src/rtl/accum_mem.sv",
    "build/valongo_ede_meco/src/rtl/fft_agu.sv",
    "build/valongo_ede_meco/src/rtl/fft_bank_address.sv",
    "build/valongo_ede_meco/src/rtl/fft_twiddle_rom.sv",
    "build/valongo_ede_meco/src/rtl/fft_read_crossbar.sv",
    "build/valongo_ede_meco/src/rtl/fft_butterfly.sv",
    "build/valongo_ede_meco/src/rtl/fft_cmul.sv",
    "build/valongo_ede_meco/src/rtl/fft_write_crossbar.sv",
    "build/valongo_ede_meco/src/rtl/fft_engine.sv",
    "build/valongo_ede_meco/src/rtl/xspec_lane.sv",
    "build/valongo_ede_meco/src/rtl/xspec.sv",
    "build/valongo_ede_meco/src/rtl/normalize.sv",
    "build/valongo_ede_meco/src/rtl/peak_magnitude.sv",
    "build/valongo_ede_meco/src/rtl/peak.sv",
    "build/valongo_ede_meco/src/rtl/fine_div.sv",
    "build/valongo_ede_meco/src/rtl/fine_cordic.sv",
    "build/valongo_ede_meco/src/rtl/fine.sv",
    "build/valongo_ede_meco/src/rtl/valongo_ede.sv"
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
      "build/valongo_ede_meco/src/tb/valongo_ede_tb.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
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
      "+test=random_start",
      "+test=slip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/valongo_ede_meco/src/model/ede_model.py",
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
