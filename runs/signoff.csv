name,figure,value
corvus_ske,bench_power_from_ns,3105.58
corvus_ske,bench_power_to_ns,4507.01
corvus_ske,bench_search_cycles,4472
corvus_ske,cell_area_um2,2851.78
corvus_ske,core_area_um2,56598.3
corvus_ske,die_area_um2,56609.4
corvus_ske,excepted_endpoints,656
corvus_ske,exceptions,22
corvus_ske,hold_slack_ns,0.006307
corvus_ske,max_delays_ns,1.678
corvus_ske,period_ns,0.678
corvus_ske,power_mw,151.061
corvus_ske,setup_slack_ns,0.032183
corvus_ske,synth_cells,12142
corvus_ske,timed_endpoints,15802
corvus_ske,wire_length_um,212928
ske_tile,bench_power_from_ns,3105.58
ske_tile,bench_power_to_ns,4507.01
ske_tile,bench_search_cycles,4472
ske_tile,cell_area_um2,3597.4
ske_tile,core_area_um2,4777.57
ske_tile,die_area_um2,4777.57
ske_tile,excepted_endpoints,0
ske_tile,exceptions,1
ske_tile,hold_slack_ns,0.003652
ske_tile,period_ns,0.678
ske_tile,power_mw,18.5015
ske_tile,setup_slack_ns,0.024199
ske_tile,synth_cells,23164
ske_tile,timed_endpoints,16717
ske_tile,wire_length_um,88047.4
