name,figure,value
dbt_core,bench_accepts,250
dbt_core,bench_cycles,43968
dbt_core,bench_dropped_triggers,0
dbt_core,bench_events,250
dbt_core,bench_lanes,4
dbt_core,bench_link_words,1387
dbt_core,bench_lost,0
dbt_core,bench_trigger_cycles,23.95
dbt_core,cell_area_um2,195010
dbt_core,core_area_um2,1.3296e+07
dbt_core,die_area_um2,1.33814e+07
dbt_core,excepted_endpoints,256
dbt_core,exceptions,14
dbt_core,hold_slack_ns,0.040963
dbt_core,max_delays_ns,8.32
dbt_core,period_ns,8.32
dbt_core,power_mw,133.56
dbt_core,setup_slack_ns,0.650932
dbt_core,synth_cells,5429
dbt_core,timed_endpoints,11088
dbt_core,trigger_throughput,95.8
dbt_core,wire_length_um,1.68845e+06
dbt_slice,bench_accepts,250
dbt_slice,bench_cycles,43968
dbt_slice,bench_dropped_triggers,0
dbt_slice,bench_events,250
dbt_slice,bench_lanes,4
dbt_slice,bench_link_words,1387
dbt_slice,bench_lost,0
dbt_slice,bench_trigger_cycles,23.95
dbt_slice,cell_area_um2,763483
dbt_slice,core_area_um2,2.58171e+06
dbt_slice,die_area_um2,2.60308e+06
dbt_slice,excepted_endpoints,0
dbt_slice,exceptions,4
dbt_slice,hold_slack_ns,0.031427
dbt_slice,period_ns,8.32
dbt_slice,power_mw,30.3922
dbt_slice,setup_slack_ns,0.246925
dbt_slice,synth_cells,25507
dbt_slice,timed_endpoints,48626
dbt_slice,wire_length_um,2.6203e+06
