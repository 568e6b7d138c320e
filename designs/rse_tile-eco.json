{
 "top": "rse_tile",
 "files": [
  "build/eco/src/rtl/rse_pkg.sv",
  "build/eco/src/rtl/rse_clock_gate.sv",
  "build/eco/src/rtl/rse_tile_multiply.sv",
  "build/eco/src/rtl/rse_lane.sv",
  "build/eco/src/rtl/rse_tile.sv"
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
   "build/eco/src/model/rse_model_pkg.sv",
   "build/eco/src/tb/rse_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2",
   "+test=mixed +seed=3",
   "+test=extremes +seed=4",
   "+test=extremes +seed=5",
   "+test=reset +seed=6",
   "+test=reset +seed=7",
   "+test=dense +seed=8",
   "+test=saturate +seed=13"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/rse_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rse_tile/func.sdc"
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
