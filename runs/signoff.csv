name,figure,value
corvus_ske,bench_power_from_ns,2869.27
corvus_ske,bench_power_to_ns,4163.19
corvus_ske,bench_search_cycles,4470
corvus_ske,cell_area_um2,2913.3
corvus_ske,core_area_um2,56598.3
corvus_ske,die_area_um2,56609.4
corvus_ske,energy_per_search_pj,399405
corvus_ske,excepted_endpoints,656
corvus_ske,exceptions,22
corvus_ske,hold_slack_ns,0.00945
corvus_ske,max_delays_ns,1.625
corvus_ske,period_ns,0.625
corvus_ske,power_mw,142.964
corvus_ske,setup_slack_ns,0.031871
corvus_ske,synth_cells,12397
corvus_ske,timed_endpoints,15802
corvus_ske,wire_length_um,213405
corvus_ske-1.10,bench_power_from_ns,2869.27
corvus_ske-1.10,bench_power_to_ns,4163.19
corvus_ske-1.10,bench_search_cycles,4470
corvus_ske-1.10,cell_area_um2,2981.57
corvus_ske-1.10,core_area_um2,56598.3
corvus_ske-1.10,die_area_um2,56609.4
corvus_ske-1.10,energy_per_search_pj,399353
corvus_ske-1.10,excepted_endpoints,656
corvus_ske-1.10,exceptions,22
corvus_ske-1.10,hold_slack_ns,0.009599
corvus_ske-1.10,max_delays_ns,1.625
corvus_ske-1.10,period_ns,0.625
corvus_ske-1.10,power_mw,142.945
corvus_ske-1.10,setup_slack_ns,0.025562
corvus_ske-1.10,synth_cells,12313
corvus_ske-1.10,timed_endpoints,15826
corvus_ske-1.10,wire_length_um,217356
corvus_ske-1.10-678,bench_power_from_ns,3104.22
corvus_ske-1.10-678,bench_power_to_ns,4505.65
corvus_ske-1.10-678,bench_search_cycles,4470
corvus_ske-1.10-678,cell_area_um2,2981.57
corvus_ske-1.10-678,core_area_um2,56598.3
corvus_ske-1.10-678,die_area_um2,56609.4
corvus_ske-1.10-678,energy_per_search_pj,400159
corvus_ske-1.10-678,excepted_endpoints,656
corvus_ske-1.10-678,exceptions,22
corvus_ske-1.10-678,hold_slack_ns,0.009599
corvus_ske-1.10-678,max_delays_ns,1.678
corvus_ske-1.10-678,period_ns,0.678
corvus_ske-1.10-678,power_mw,132.037
corvus_ske-1.10-678,setup_slack_ns,0.078562
corvus_ske-1.10-678,synth_cells,12313
corvus_ske-1.10-678,timed_endpoints,15826
corvus_ske-1.10-678,wire_length_um,217356
corvus_ske-1.8,bench_power_from_ns,2869.27
corvus_ske-1.8,bench_power_to_ns,4163.19
corvus_ske-1.8,bench_search_cycles,4470
corvus_ske-1.8,cell_area_um2,2913.3
corvus_ske-1.8,core_area_um2,56598.3
corvus_ske-1.8,die_area_um2,56609.4
corvus_ske-1.8,energy_per_search_pj,399379
corvus_ske-1.8,excepted_endpoints,656
corvus_ske-1.8,exceptions,22
corvus_ske-1.8,hold_slack_ns,0.00945
corvus_ske-1.8,max_delays_ns,1.625
corvus_ske-1.8,period_ns,0.625
corvus_ske-1.8,power_mw,142.954
corvus_ske-1.8,setup_slack_ns,0.031871
corvus_ske-1.8,synth_cells,12397
corvus_ske-1.8,timed_endpoints,15802
corvus_ske-1.8,wire_length_um,213405
corvus_ske-1.8-678,bench_power_from_ns,3104.22
corvus_ske-1.8-678,bench_power_to_ns,4505.65
corvus_ske-1.8-678,bench_search_cycles,4470
corvus_ske-1.8-678,cell_area_um2,2913.3
corvus_ske-1.8-678,core_area_um2,56598.3
corvus_ske-1.8-678,die_area_um2,56609.4
corvus_ske-1.8-678,energy_per_search_pj,400178
corvus_ske-1.8-678,excepted_endpoints,656
corvus_ske-1.8-678,exceptions,22
corvus_ske-1.8-678,hold_slack_ns,0.00945
corvus_ske-1.8-678,max_delays_ns,1.678
corvus_ske-1.8-678,period_ns,0.678
corvus_ske-1.8-678,power_mw,132.043
corvus_ske-1.8-678,setup_slack_ns,0.084871
corvus_ske-1.8-678,synth_cells,12397
corvus_ske-1.8-678,timed_endpoints,15802
corvus_ske-1.8-678,wire_length_um,213405
corvus_ske-678,bench_power_from_ns,3104.22
corvus_ske-678,bench_power_to_ns,4505.65
corvus_ske-678,bench_search_cycles,4470
corvus_ske-678,cell_area_um2,2913.3
corvus_ske-678,core_area_um2,56598.3
corvus_ske-678,die_area_um2,56609.4
corvus_ske-678,energy_per_search_pj,400204
corvus_ske-678,excepted_endpoints,656
corvus_ske-678,exceptions,22
corvus_ske-678,hold_slack_ns,0.00945
corvus_ske-678,max_delays_ns,1.678
corvus_ske-678,period_ns,0.678
corvus_ske-678,power_mw,132.052
corvus_ske-678,setup_slack_ns,0.084871
corvus_ske-678,synth_cells,12397
corvus_ske-678,timed_endpoints,15802
corvus_ske-678,wire_length_um,213405
corvus_ske_strip,bench_power_from_ns,2869.27
corvus_ske_strip,bench_power_to_ns,4163.19
corvus_ske_strip,bench_search_cycles,4470
corvus_ske_strip,cell_area_um2,3067.17
corvus_ske_strip,core_area_um2,65494.5
corvus_ske_strip,die_area_um2,65514.4
corvus_ske_strip,energy_per_search_pj,402509
corvus_ske_strip,excepted_endpoints,656
corvus_ske_strip,exceptions,22
corvus_ske_strip,hold_slack_ns,0.004359
corvus_ske_strip,max_delays_ns,1.625
corvus_ske_strip,period_ns,0.625
corvus_ske_strip,power_mw,144.075
corvus_ske_strip,setup_slack_ns,0.026085
corvus_ske_strip,synth_cells,12462
corvus_ske_strip,timed_endpoints,15826
corvus_ske_strip,wire_length_um,255749
corvus_ske_strip-678,bench_power_from_ns,3104.22
corvus_ske_strip-678,bench_power_to_ns,4505.65
corvus_ske_strip-678,bench_search_cycles,4470
corvus_ske_strip-678,cell_area_um2,3067.17
corvus_ske_strip-678,core_area_um2,65494.5
corvus_ske_strip-678,die_area_um2,65514.4
corvus_ske_strip-678,energy_per_search_pj,403315
corvus_ske_strip-678,excepted_endpoints,656
corvus_ske_strip-678,exceptions,22
corvus_ske_strip-678,hold_slack_ns,0.004359
corvus_ske_strip-678,max_delays_ns,1.678
corvus_ske_strip-678,period_ns,0.678
corvus_ske_strip-678,power_mw,133.078
corvus_ske_strip-678,setup_slack_ns,0.079085
corvus_ske_strip-678,synth_cells,12462
corvus_ske_strip-678,timed_endpoints,15826
corvus_ske_strip-678,wire_length_um,255749
ske_tile,bench_power_from_ns,2869.27
ske_tile,bench_power_to_ns,4163.19
ske_tile,bench_search_cycles,4470
ske_tile,cell_area_um2,3360.38
ske_tile,core_area_um2,4777.57
ske_tile,die_area_um2,4777.57
ske_tile,excepted_endpoints,0
ske_tile,exceptions,1
ske_tile,hold_slack_ns,0.007975
ske_tile,period_ns,0.625
ske_tile,power_mw,17.4408
ske_tile,setup_slack_ns,0.017484
ske_tile,synth_cells,22264
ske_tile,timed_endpoints,12878
ske_tile,wire_length_um,86455.3
ske_tile-1.8,bench_power_from_ns,2869.27
ske_tile-1.8,bench_power_to_ns,4163.19
ske_tile-1.8,bench_search_cycles,4470
ske_tile-1.8,cell_area_um2,3360.38
ske_tile-1.8,core_area_um2,4777.57
ske_tile-1.8,die_area_um2,4777.57
ske_tile-1.8,excepted_endpoints,0
ske_tile-1.8,exceptions,1
ske_tile-1.8,hold_slack_ns,0.007974
ske_tile-1.8,period_ns,0.625
ske_tile-1.8,power_mw,17.4397
ske_tile-1.8,setup_slack_ns,0.017485
ske_tile-1.8,synth_cells,22427
ske_tile-1.8,timed_endpoints,12883
ske_tile-1.8,wire_length_um,86560
ske_tile-1.8-678,bench_power_from_ns,3104.22
ske_tile-1.8-678,bench_power_to_ns,4505.65
ske_tile-1.8-678,bench_search_cycles,4470
ske_tile-1.8-678,cell_area_um2,3360.38
ske_tile-1.8-678,core_area_um2,4777.57
ske_tile-1.8-678,die_area_um2,4777.57
ske_tile-1.8-678,excepted_endpoints,0
ske_tile-1.8-678,exceptions,1
ske_tile-1.8-678,hold_slack_ns,0.007974
ske_tile-1.8-678,period_ns,0.678
ske_tile-1.8-678,power_mw,16.1075
ske_tile-1.8-678,setup_slack_ns,0.070485
ske_tile-1.8-678,synth_cells,22427
ske_tile-1.8-678,timed_endpoints,12883
ske_tile-1.8-678,wire_length_um,86560
ske_tile-678,bench_power_from_ns,3104.22
ske_tile-678,bench_power_to_ns,4505.65
ske_tile-678,bench_search_cycles,4470
ske_tile-678,cell_area_um2,3360.38
ske_tile-678,core_area_um2,4777.57
ske_tile-678,die_area_um2,4777.57
ske_tile-678,excepted_endpoints,0
ske_tile-678,exceptions,1
ske_tile-678,hold_slack_ns,0.007975
ske_tile-678,period_ns,0.678
ske_tile-678,power_mw,16.1085
ske_tile-678,setup_slack_ns,0.070484
ske_tile-678,synth_cells,22264
ske_tile-678,timed_endpoints,12878
ske_tile-678,wire_length_um,86455.3
