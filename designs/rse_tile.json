{
 "top": "rse_tile",
 "files": [
  "rtl/rse_pkg.sv",
  "rtl/rse_clock_gate.sv",
  "rtl/rse_tile_multiply.sv",
  "rtl/rse_lane.sv",
  "rtl/rse_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "rse_tile_tb",
  "files": [
   "model/rse_model_pkg.sv",
   "tb/rse_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +period_ns=0.8138",
   "+test=mixed +seed=1 +period_ns=0.8138",
   "+test=mixed +seed=2 +period_ns=0.8138",
   "+test=mixed +seed=3 +period_ns=0.8138",
   "+test=extremes +seed=4 +period_ns=0.8138",
   "+test=extremes +seed=5 +period_ns=0.8138",
   "+test=reset +seed=6 +period_ns=0.8138",
   "+test=reset +seed=7 +period_ns=0.8138",
   "+test=dense +seed=8 +period_ns=0.8138",
   "+test=saturate +seed=13 +period_ns=0.8138"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rse_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rse_tile/func_1g23.sdc"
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
