{
 "top": "bowhead_rse",
 "files": [
  "build/eco/src/rtl/rse_pkg.sv",
  "build/eco/src/rtl/bowhead_rse.sv",
  "build/eco/src/rtl/rse_cfg_parser.sv",
  "build/eco/src/rtl/rse_cfg_registers.sv",
  "build/eco/src/rtl/rse_clock_gate.sv",
  "build/eco/src/rtl/rse_cluster_rule.sv",
  "build/eco/src/rtl/rse_gain_fetch.sv",
  "build/eco/src/rtl/rse_lane.sv",
  "build/eco/src/rtl/rse_pass_control.sv",
  "build/eco/src/rtl/rse_phasor.sv",
  "build/eco/src/rtl/rse_ray_fetch.sv",
  "build/eco/src/rtl/rse_ray_flags.sv",
  "build/eco/src/rtl/rse_ray_path.sv",
  "build/eco/src/rtl/rse_reset_tree.sv",
  "build/eco/src/rtl/rse_return_chain.sv",
  "build/eco/src/rtl/rse_scale.sv",
  "build/eco/src/rtl/rse_sequencer.sv",
  "build/eco/src/rtl/rse_sram_256x128.sv",
  "build/eco/src/rtl/rse_sync.sv",
  "build/eco/src/rtl/rse_tap_port.sv",
  "build/eco/src/rtl/rse_tap_writer.sv",
  "build/eco/src/rtl/rse_tile.sv",
  "build/eco/src/rtl/rse_tile_clock.sv",
  "build/eco/src/rtl/rse_tile_multiply.sv",
  "build/eco/src/rtl/rse_trunk.sv"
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
   "build/eco/src/model/rse_model_pkg.sv",
   "build/eco/src/tb/rse_bench_if.sv",
   "build/eco/src/tb/rse_bench_pkg.sv",
   "build/eco/src/tb/bowhead_rse_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=idle +seed=2",
   "+test=partial +seed=3",
   "+test=packets +seed=4",
   "+test=collide +seed=5",
   "+test=clusters +seed=6",
   "+test=reset +seed=7",
   "+test=extremes +seed=8",
   "+test=random +seed=9",
   "+test=random +seed=10",
   "+test=random +seed=11",
   "+test=collide +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/rse_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "rse_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bowhead_rse/func.sdc"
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
