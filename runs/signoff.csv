name,figure,value
corvus_ske,bench_power_from_ns,2870.52
corvus_ske,bench_power_to_ns,4164.44
corvus_ske,bench_search_cycles,4472
corvus_ske,cell_area_um2,2849.37
corvus_ske,core_area_um2,56598.3
corvus_ske,die_area_um2,56609.4
corvus_ske,energy_per_search_pj,468542
corvus_ske,excepted_endpoints,656
corvus_ske,exceptions,22
corvus_ske,hold_slack_ns,0.010905
corvus_ske,max_delays_ns,1.625
corvus_ske,period_ns,0.625
corvus_ske,power_mw,167.636
corvus_ske,setup_slack_ns,0.022904
corvus_ske,synth_cells,12564
corvus_ske,timed_endpoints,15802
corvus_ske,wire_length_um,209162
ske_tile,bench_power_from_ns,2870.52
ske_tile,bench_power_to_ns,4164.44
ske_tile,bench_search_cycles,4472
ske_tile,cell_area_um2,3728.05
ske_tile,core_area_um2,4777.57
ske_tile,die_area_um2,4777.57
ske_tile,excepted_endpoints,0
ske_tile,exceptions,1
ske_tile,hold_slack_ns,0.009528
ske_tile,period_ns,0.625
ske_tile,power_mw,20.5385
ske_tile,setup_slack_ns,0.018492
ske_tile,synth_cells,24511
ske_tile,timed_endpoints,16717
ske_tile,wire_length_um,89181
