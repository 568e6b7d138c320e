{
 "top": "bowhead_rse",
 "files": [
  "rtl/rse_pkg.sv",
  "rtl/bowhead_rse.sv",
  "rtl/rse_cfg_parser.sv",
  "rtl/rse_cfg_registers.sv",
  "rtl/rse_clock_gate.sv",
  "rtl/rse_cluster_rule.sv",
  "rtl/rse_gain_fetch.sv",
  "rtl/rse_lane.sv",
  "rtl/rse_pass_control.sv",
  "rtl/rse_phasor.sv",
  "rtl/rse_ray_fetch.sv",
  "rtl/rse_ray_flags.sv",
  "rtl/rse_ray_path.sv",
  "rtl/rse_reset_tree.sv",
  "rtl/rse_return_chain.sv",
  "rtl/rse_scale.sv",
  "rtl/rse_sequencer.sv",
  "rtl/rse_sram_256x128.sv",
  "rtl/rse_sync.sv",
  "rtl/rse_tap_port.sv",
  "rtl/rse_tap_writer.sv",
  "rtl/rse_tile.sv",
  "rtl/rse_tile_clock.sv",
  "rtl/rse_tile_multiply.sv",
  "rtl/rse_trunk.sv"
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
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "bowhead_rse_tb",
  "files": [
   "model/rse_model_pkg.sv",
   "tb/rse_bench_if.sv",
   "tb/rse_bench_pkg.sv",
   "tb/bowhead_rse_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +period_ns=0.8138",
   "+test=idle +seed=2 +period_ns=0.8138",
   "+test=partial +seed=3 +period_ns=0.8138",
   "+test=packets +seed=4 +period_ns=0.8138",
   "+test=collide +seed=5 +period_ns=0.8138",
   "+test=clusters +seed=6 +period_ns=0.8138",
   "+test=reset +seed=7 +period_ns=0.8138",
   "+test=extremes +seed=8 +period_ns=0.8138",
   "+test=random +seed=9 +period_ns=0.8138",
   "+test=random +seed=10 +period_ns=0.8138",
   "+test=random +seed=11 +period_ns=0.8138",
   "+test=collide +seed=12 +period_ns=0.8138"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rse_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "rse_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bowhead_rse/func_1g23.sdc"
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
