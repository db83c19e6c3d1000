name,figure,value
bme,bench_block_interval_cycles,48
bme,bench_latency_cycles,60
bme,blocks_per_us,23.4346
bme,cell_area_um2,8042.58
bme,core_area_um2,29785.2
bme,die_area_um2,31390.2
bme,excepted_endpoints,50
bme,exceptions,12
bme,hold_slack_ns,0.003112
bme,latency_spread_cycles,0
bme,max_delays_ns,0.889
bme,period_ns,0.889
bme,power_mw,61.8724
bme,setup_slack_ns,0.038303
bme,synth_cells,52214
bme,timed_endpoints,36068
bme,wire_length_um,364295
