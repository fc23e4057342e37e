{
  "top": "jacksmelt",
  "files": [
    "rtl/jacksmelt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/pfb.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_memory_stage.sv",
    "rtl/fft_rotator.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft.sv",
    "rtl/requantizer.sv",
    "rtl/weight.sv",
    "rtl/channelizer.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/test_clocks.sv",
    "rtl/reset_sync.sv",
    "rtl/adc_capture.sv",
    "rtl/coef_store.sv",
    "rtl/timebase.sv",
    "rtl/fold_phase.sv",
    "rtl/fold_engine.sv",
    "rtl/cordic.sv",
    "rtl/divider.sv",
    "rtl/solver.sv",
    "rtl/ring_if.sv",
    "rtl/regfile.sv",
    "rtl/stream_out.sv",
    "rtl/jacksmelt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "jacksmelt_tb", "files": ["tb/jacksmelt_tb.sv"], "inc": [], "data": ["tests/cases"], "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=shift", "+test=calibration", "+test=reset_clk", "+test=reset_ring", "+test=registers", "+test=restart", "+test=saturate", "+test=unreached_bins", "+test=fold_load", "+test=races"]},
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "channelizer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/jacksmelt/config.mk", "sdc": ["constraints/jacksmelt_flow.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
