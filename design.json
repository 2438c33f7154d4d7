{
 "top": "cfr_top",
 "files": [
  "rtl/cfr_top.sv",
  "rtl/cfr_ahb_slave.sv",
  "rtl/cfr_bridge_fabric.sv",
  "rtl/cfr_bridge_core.sv",
  "rtl/cfr_registers.sv",
  "rtl/cfr_input_stage.sv",
  "rtl/cfr_dac_stage.sv",
  "rtl/cfr_sync.sv",
  "rtl/cfr_reset_sync.sv",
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
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "cfr_top_tb",
  "files": [
   "model/cfr_model_pkg.sv",
   "tb/models/AO22x1_ASAP7_75t_R.sv",
   "tb/models/INVx1_ASAP7_75t_R.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/models/fakeram7_128x64.sv",
   "tb/models/fakeregfile_64x64.sv",
   "tb/cfr_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=r2_settings",
   "+test=pass_rules",
   "+test=r3_resets +verilator+rand+reset+2 +verilator+seed+7",
   "+test=r4_full_scale",
   "+test=r6_hop",
   "+test=r7_hop_load",
   "+test=hop_storm",
   "+test=held_writes",
   "+test=random +seed=1",
   "+test=scan_reset"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cfr_model_pkg.sv",
 "macros": [
  "cfr_pass",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/settings.tcl",
  "sdc": [
   "flow/cfr_top.sdc"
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
