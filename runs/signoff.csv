name,figure,value
bowhead_rse,bench_pass_cycles,550
bowhead_rse,bench_power_from_ns,2849
bowhead_rse,bench_power_to_ns,5916
bowhead_rse,bench_tap_latency_cycles,33
bowhead_rse,cell_area_um2,3698.76
bowhead_rse,core_area_um2,81125.5
bowhead_rse,die_area_um2,82451
bowhead_rse,excepted_endpoints,4
bowhead_rse,exceptions,3
bowhead_rse,hold_slack_ns,0.011495
bowhead_rse,max_delays_ns,0.4
bowhead_rse,period_ns,0.8138
bowhead_rse,power_mw,146.941
bowhead_rse,setup_slack_ns,0.094785
bowhead_rse,synth_cells,18022
bowhead_rse,timed_endpoints,28169
bowhead_rse,top_own_power_mw,10.2477
bowhead_rse,wire_length_um,455292
bowhead_rse-1g35,bench_pass_cycles,550
bowhead_rse-1g35,bench_power_from_ns,2590
bowhead_rse-1g35,bench_power_to_ns,5378
bowhead_rse-1g35,bench_tap_latency_cycles,33
bowhead_rse-1g35,cell_area_um2,3698.76
bowhead_rse-1g35,core_area_um2,81125.5
bowhead_rse-1g35,die_area_um2,82451
bowhead_rse-1g35,excepted_endpoints,4
bowhead_rse-1g35,exceptions,3
bowhead_rse-1g35,hold_slack_ns,0.011495
bowhead_rse-1g35,max_delays_ns,0.4
bowhead_rse-1g35,period_ns,0.7398
bowhead_rse-1g35,power_mw,161.455
bowhead_rse-1g35,setup_slack_ns,0.020785
bowhead_rse-1g35,synth_cells,18022
bowhead_rse-1g35,timed_endpoints,28169
bowhead_rse-1g35,top_own_power_mw,11.2563
bowhead_rse-1g35,wire_length_um,455292
bowhead_rse-eco,bench_pass_cycles,550
bowhead_rse-eco,bench_power_from_ns,2849
bowhead_rse-eco,bench_power_to_ns,5916
bowhead_rse-eco,bench_tap_latency_cycles,33
bowhead_rse-eco,cell_area_um2,3614.7
bowhead_rse-eco,core_area_um2,81125.5
bowhead_rse-eco,die_area_um2,82451
bowhead_rse-eco,excepted_endpoints,4
bowhead_rse-eco,exceptions,3
bowhead_rse-eco,hold_slack_ns,0.010596
bowhead_rse-eco,max_delays_ns,0.4
bowhead_rse-eco,period_ns,0.8138
bowhead_rse-eco,power_mw,149.543
bowhead_rse-eco,setup_slack_ns,0.036377
bowhead_rse-eco,synth_cells,17755
bowhead_rse-eco,timed_endpoints,28161
bowhead_rse-eco,wire_length_um,456902
rse_tile,bench_power_from_ns,8
rse_tile,bench_power_to_ns,16269
rse_tile,cell_area_um2,2626.79
rse_tile,core_area_um2,4520.97
rse_tile,die_area_um2,4852.22
rse_tile,excepted_endpoints,0
rse_tile,exceptions,1
rse_tile,hold_slack_ns,0.005367
rse_tile,period_ns,0.8138
rse_tile,power_mw,11.8416
rse_tile,setup_slack_ns,0.092418
rse_tile,synth_cells,15822
rse_tile,timed_endpoints,10666
rse_tile,wire_length_um,72289.6
rse_tile-1g35,bench_power_from_ns,7
rse_tile-1g35,bench_power_to_ns,14790
rse_tile-1g35,cell_area_um2,2626.79
rse_tile-1g35,core_area_um2,4520.97
rse_tile-1g35,die_area_um2,4852.22
rse_tile-1g35,excepted_endpoints,0
rse_tile-1g35,exceptions,1
rse_tile-1g35,hold_slack_ns,0.005367
rse_tile-1g35,period_ns,0.7398
rse_tile-1g35,power_mw,13.0166
rse_tile-1g35,setup_slack_ns,0.018418
rse_tile-1g35,synth_cells,15822
rse_tile-1g35,timed_endpoints,10666
rse_tile-1g35,wire_length_um,72289.6
rse_tile-eco,bench_power_from_ns,8
rse_tile-eco,bench_power_to_ns,16269
rse_tile-eco,cell_area_um2,2604.99
rse_tile-eco,core_area_um2,4520.97
rse_tile-eco,die_area_um2,4852.22
rse_tile-eco,excepted_endpoints,0
rse_tile-eco,exceptions,1
rse_tile-eco,hold_slack_ns,0.012138
rse_tile-eco,period_ns,0.8138
rse_tile-eco,power_mw,12.1702
rse_tile-eco,setup_slack_ns,0.035043
rse_tile-eco,synth_cells,15623
rse_tile-eco,timed_endpoints,10714
rse_tile-eco,wire_length_um,78479.4
