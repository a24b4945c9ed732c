{
 "top": "che",
 "files": [
  "build/che_c/rtl/che_clock_gate.sv",
  "build/che_c/rtl/che_coef_table.sv",
  "build/che_c/rtl/che_combiner.sv",
  "build/che_c/rtl/che_freq_interp.sv",
  "build/che_c/rtl/che_lane.sv",
  "build/che_c/rtl/che_pilot_extract.sv",
  "build/che_c/rtl/che_regs.sv",
  "build/che_c/rtl/che_reset_sync.sv",
  "build/che_c/rtl/che_sram.sv",
  "build/che_c/rtl/che_store.sv",
  "build/che_c/rtl/che_sync.sv",
  "build/che_c/rtl/che_tap_sum.sv",
  "build/che_c/rtl/che_trigger.sv",
  "build/che_c/rtl/che.sv"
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
   "build/cases_c",
   "build/cases",
   "build/cases_b"
  ],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +cases=build/cases_c",
   "+test=patterns +cases=build/cases_c",
   "+test=gaps +cases=build/cases_c",
   "+test=restart +cases=build/cases_c",
   "+test=commit +cases=build/cases_c",
   "+test=regs +cases=build/cases_c",
   "+test=reset_clk +cases=build/cases_c",
   "+test=reset_reg +cases=build/cases_c",
   "+test=reset_both +cases=build/cases_c",
   "+test=corners +cases=build/cases_c",
   "+test=abandon +cases=build/cases_c",
   "+test=impulse +cases=build/cases_c"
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
