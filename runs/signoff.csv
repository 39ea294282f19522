name,figure,value
cbs,bench_column_rate_pct,99.66
cbs,bench_one_carrier_rate_pct,100.12
cbs,bench_short_table_rate_pct,85.33
cbs,cell_area_um2,7869.25
cbs,core_area_um2,43861.3
cbs,die_area_um2,43861.3
cbs,excepted_endpoints,1072
cbs,exceptions,14
cbs,hold_slack_ns,0.011015
cbs,max_delays_ns,3.044
cbs,period_ns,0.889
cbs,power_mw,82.775
cbs,setup_slack_ns,0.023959
cbs,synth_cells,43458
cbs,timed_endpoints,47024
cbs,wire_length_um,587776
cbs4,bench_column_rate_pct,100.12
cbs4,bench_one_carrier_rate_pct,100.05
cbs4,bench_short_table_rate_pct,85.33
cbs4,bench_spread_cycles,5758
cbs4,cell_area_um2,9401.42
cbs4,core_area_um2,48084.6
cbs4,die_area_um2,48084.6
cbs4,excepted_endpoints,1072
cbs4,exceptions,14
cbs4,hold_slack_ns,0.010466
cbs4,max_delays_ns,3.044
cbs4,period_ns,0.889
cbs4,power_mw,96.3456
cbs4,setup_slack_ns,0.033697
cbs4,synth_cells,52536
cbs4,timed_endpoints,55252
cbs4,wire_length_um,649919
cbs4_fast,bench_column_rate_pct,100.12
cbs4_fast,bench_one_carrier_rate_pct,100.05
cbs4_fast,bench_short_table_rate_pct,85.33
cbs4_fast,bench_spread_cycles,5758
cbs4_fast,cell_area_um2,9168.15
cbs4_fast,core_area_um2,48084.6
cbs4_fast,die_area_um2,48084.6
cbs4_fast,excepted_endpoints,1072
cbs4_fast,exceptions,14
cbs4_fast,hold_slack_ns,0.009783
cbs4_fast,max_delays_ns,3
cbs4_fast,period_ns,0.8
cbs4_fast,power_mw,104.085
cbs4_fast,setup_slack_ns,0.019232
cbs4_fast,synth_cells,52536
cbs4_fast,timed_endpoints,55252
cbs4_fast,wire_length_um,658859
cbs4_lp,bench_column_rate_pct,100.12
cbs4_lp,bench_one_carrier_rate_pct,100.05
cbs4_lp,bench_short_table_rate_pct,85.33
cbs4_lp,bench_spread_cycles,5758
cbs4_lp,cell_area_um2,9120.4
cbs4_lp,cell_power_mw,17.6336
cbs4_lp,core_area_um2,48084.6
cbs4_lp,die_area_um2,48084.6
cbs4_lp,excepted_endpoints,1072
cbs4_lp,exceptions,14
cbs4_lp,hold_slack_ns,0.01093
cbs4_lp,max_delays_ns,3.044
cbs4_lp,period_ns,0.889
cbs4_lp,power_mw,49.5381
cbs4_lp,setup_slack_ns,0.019669
cbs4_lp,synth_cells,48356
cbs4_lp,timed_endpoints,56192
cbs4_lp,wire_length_um,658999
cbs4_rank_eco,bench_column_rate_pct,100.12
cbs4_rank_eco,bench_excluded_column_rate_pct,100.43
cbs4_rank_eco,bench_one_carrier_rate_pct,100.05
cbs4_rank_eco,bench_short_table_rate_pct,85.33
cbs4_rank_eco,bench_spread_cycles,5758
cbs4_rank_eco,cell_area_um2,9458.76
cbs4_rank_eco,core_area_um2,48084.6
cbs4_rank_eco,die_area_um2,48084.6
cbs4_rank_eco,excepted_endpoints,1072
cbs4_rank_eco,exceptions,14
cbs4_rank_eco,hold_slack_ns,0.010466
cbs4_rank_eco,max_delays_ns,3.044
cbs4_rank_eco,period_ns,0.889
cbs4_rank_eco,power_mw,96.4312
cbs4_rank_eco,setup_slack_ns,0.011343
cbs4_rank_eco,synth_cells,51916
cbs4_rank_eco,timed_endpoints,55604
cbs4_rank_eco,wire_length_um,657485
cbs4_rank_spare,bench_column_rate_pct,100.12
cbs4_rank_spare,bench_excluded_column_rate_pct,100.43
cbs4_rank_spare,bench_one_carrier_rate_pct,100.05
cbs4_rank_spare,bench_short_table_rate_pct,85.33
cbs4_rank_spare,bench_spread_cycles,5758
cbs4_rank_spare,cell_area_um2,9616.37
cbs4_rank_spare,core_area_um2,48084.6
cbs4_rank_spare,die_area_um2,48084.6
cbs4_rank_spare,excepted_endpoints,1072
cbs4_rank_spare,exceptions,14
cbs4_rank_spare,hold_slack_ns,0.011219
cbs4_rank_spare,max_delays_ns,3.044
cbs4_rank_spare,period_ns,0.889
cbs4_rank_spare,power_mw,96.159
cbs4_rank_spare,setup_slack_ns,0.012523
cbs4_rank_spare,synth_cells,51916
cbs4_rank_spare,timed_endpoints,55588
cbs4_rank_spare,wire_length_um,656481
cbs4_scale_eco,bench_column_rate_pct,100.12
cbs4_scale_eco,bench_excluded_column_rate_pct,100.43
cbs4_scale_eco,bench_one_carrier_rate_pct,100.05
cbs4_scale_eco,bench_scale_check_column_rate_pct,100.12
cbs4_scale_eco,bench_short_table_rate_pct,85.33
cbs4_scale_eco,bench_spread_cycles,5758
cbs4_scale_eco,cell_area_um2,9616.37
cbs4_scale_eco,core_area_um2,48084.6
cbs4_scale_eco,die_area_um2,48084.6
cbs4_scale_eco,excepted_endpoints,1072
cbs4_scale_eco,exceptions,14
cbs4_scale_eco,hold_slack_ns,0.011217
cbs4_scale_eco,max_delays_ns,3.044
cbs4_scale_eco,period_ns,0.889
cbs4_scale_eco,power_mw,96.1608
cbs4_scale_eco,setup_slack_ns,0.012523
cbs4_scale_eco,synth_cells,53204
cbs4_scale_eco,timed_endpoints,55588
cbs4_scale_eco,wire_length_um,658073
