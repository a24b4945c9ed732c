{
 "top": "che",
 "files": [
  "rtl/che_clock_gate.sv",
  "rtl/che_coef_table.sv",
  "rtl/che_combiner.sv",
  "rtl/che_freq_interp.sv",
  "rtl/che_lane.sv",
  "rtl/che_pilot_extract.sv",
  "rtl/che_regs.sv",
  "rtl/che_reset_sync.sv",
  "rtl/che_sram.sv",
  "rtl/che_store.sv",
  "rtl/che_sync.sv",
  "rtl/che_tap_sum.sv",
  "rtl/che_trigger.sv",
  "rtl/che.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "reg_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "che_tb",
  "files": [
   "tb/che_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=patterns",
   "+test=gaps",
   "+test=restart",
   "+test=commit",
   "+test=regs",
   "+test=reset_clk",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=corners",
   "+test=abandon"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/che_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/che_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
