name,figure,value
cbs,bench_column_rate_pct,99.66
cbs,bench_one_carrier_rate_pct,100.12
cbs,bench_short_table_rate_pct,85.33
cbs,cell_area_um2,8207.32
cbs,core_area_um2,43861.3
cbs,die_area_um2,43861.3
cbs,excepted_endpoints,1072
cbs,exceptions,14
cbs,hold_slack_ns,0.008943
cbs,max_delays_ns,3.044
cbs,period_ns,0.889
cbs,power_mw,83.436
cbs,setup_slack_ns,0.024878
cbs,synth_cells,43458
cbs,timed_endpoints,47024
cbs,wire_length_um,599867
