{
 "top": "cfr_pass",
 "files": [
  "rtl/cfr_pass.sv",
  "rtl/cfr_framing.sv",
  "rtl/cfr_peak_finder.sv",
  "rtl/cfr_scalar_unit.sv",
  "rtl/cfr_rsqrt_table.sv",
  "rtl/cfr_scalar_select.sv",
  "rtl/cfr_bank_control.sv",
  "rtl/cfr_op_ram.sv",
  "rtl/cfr_lane.sv",
  "rtl/cfr_product_trunc.sv",
  "rtl/cfr_delay_line.sv",
  "rtl/cfr_delay_ram.sv",
  "rtl/cfr_output_stage.sv",
  "rtl/cfr_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cfr_pass_tb",
  "files": [
   "model/cfr_model_pkg.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/models/fakeram7_128x64.sv",
   "tb/models/fakeregfile_64x64.sv",
   "tb/cfr_pass_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=settings",
   "+test=latency",
   "+test=hop",
   "+test=malformed",
   "+test=corners",
   "+test=banks",
   "+test=reset",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=rounding"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cfr_model_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pass/settings.tcl",
  "sdc": [
   "flow/cfr_pass.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_vector",
  "claimed": 8
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
