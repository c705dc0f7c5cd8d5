{
 "top": "minyar_ce",
 "files": [
  "rtl/bin_cmul.sv",
  "rtl/bin_coef_queue.sv",
  "rtl/bin_compress.sv",
  "rtl/bin_control.sv",
  "rtl/bin_correlation.sv",
  "rtl/bin_normalize.sv",
  "rtl/bin_reciprocal.sv",
  "rtl/bin_register.sv",
  "rtl/bin_scale.sv",
  "rtl/bin_unit.sv",
  "rtl/capture.sv",
  "rtl/clock_gate.sv",
  "rtl/coef_stream.sv",
  "rtl/cordic.sv",
  "rtl/cordic_fit.sv",
  "rtl/fft.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_carry_save_multiplier.sv",
  "rtl/fft_twiddle_multiplier.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/fit_divider.sv",
  "rtl/fit_mac.sv",
  "rtl/fit_moments.sv",
  "rtl/fit_solver.sv",
  "rtl/regs.sv",
  "rtl/regs_core.sv",
  "rtl/reset_sample.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_average.sv",
  "rtl/sram_capture.sv",
  "rtl/sram_coef.sv",
  "rtl/sram_fft_bank.sv",
  "rtl/sram_repeat.sv",
  "rtl/sram_seq.sv",
  "rtl/minyar_ce.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_half",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_half_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "minyar_ce_tb",
  "files": [
   "tb/axil_master.sv",
   "tb/stream_check.sv",
   "tb/minyar_ce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=channels",
   "+test=hard_cases +seed=3",
   "+test=admission +seed=4",
   "+test=backpressure +seed=5",
   "+test=registers +seed=6",
   "+test=resets +seed=7",
   "+test=oneshot +seed=8",
   "+test=edge_cases +seed=9",
   "+test=stalls +seed=10",
   "+test=strobes +seed=11"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/minyar_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/minyar_ce_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pair_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
