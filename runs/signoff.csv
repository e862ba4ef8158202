name,figure,value
ske_tile,bench_power_from_ns,3105.58
ske_tile,bench_power_to_ns,4507.01
ske_tile,bench_search_cycles,4472
ske_tile,cell_area_um2,3511.48
ske_tile,core_area_um2,4777.57
ske_tile,die_area_um2,4777.57
ske_tile,excepted_endpoints,0
ske_tile,exceptions,1
ske_tile,hold_slack_ns,0.006279
ske_tile,period_ns,0.678
ske_tile,power_mw,20.1638
ske_tile,setup_slack_ns,-0.054616
ske_tile,synth_cells,22666
ske_tile,timed_endpoints,16636
ske_tile,wire_length_um,84743.4
