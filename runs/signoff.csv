name,figure,value
bme,bench_block_interval_cycles,48
bme,bench_latency_cycles,60
bme,blocks_per_us,23.4346
bme,cell_area_um2,8217.26
bme,core_area_um2,29785.2
bme,die_area_um2,31390.2
bme,excepted_endpoints,17158
bme,exceptions,11
bme,hold_slack_ns,0.004062
bme,latency_spread_cycles,0
bme,max_delays_ns,10.889
bme,period_ns,0.889
bme,power_mw,62.1834
bme,setup_slack_ns,0.018072
bme,synth_cells,53950
bme,timed_endpoints,44646
bme,wire_length_um,372544
