name,figure,value
dpd_chain,bench_cycles,14979
dpd_chain,bench_feedback_latency_cycles,8
dpd_chain,bench_idle_clocked_cycles,0
dpd_chain,bench_idle_from_ns,421
dpd_chain,bench_idle_to_ns,6073
dpd_chain,bench_throughput_pct,100
dpd_chain,cell_area_um2,5657.96
dpd_chain,core_area_um2,19488.1
dpd_chain,die_area_um2,20096.3
dpd_chain,excepted_endpoints,0
dpd_chain,exceptions,1
dpd_chain,hold_slack_ns,0.017281
dpd_chain,period_ns,0.941176
dpd_chain,power_mw,54.1262
dpd_chain,setup_slack_ns,0.013677
dpd_chain,synth_cells,36429
dpd_chain,timed_endpoints,22715
dpd_chain,wire_length_um,257481
dpd_chain_1125,bench_cycles,14979
dpd_chain_1125,bench_feedback_latency_cycles,8
dpd_chain_1125,bench_idle_clocked_cycles,0
dpd_chain_1125,bench_idle_from_ns,397
dpd_chain_1125,bench_idle_to_ns,5725
dpd_chain_1125,bench_throughput_pct,100
dpd_chain_1125,cell_area_um2,5688.63
dpd_chain_1125,core_area_um2,19488.1
dpd_chain_1125,die_area_um2,20096.3
dpd_chain_1125,excepted_endpoints,0
dpd_chain_1125,exceptions,1
dpd_chain_1125,hold_slack_ns,0.017974
dpd_chain_1125,period_ns,0.888889
dpd_chain_1125,power_mw,56.3755
dpd_chain_1125,setup_slack_ns,0.005821
dpd_chain_1125,synth_cells,36771
dpd_chain_1125,timed_endpoints,22715
dpd_chain_1125,wire_length_um,258287
dpd_chain_eco,bench_cycles,14979
dpd_chain_eco,bench_feedback_latency_cycles,8
dpd_chain_eco,bench_idle_clocked_cycles,0
dpd_chain_eco,bench_idle_from_ns,421
dpd_chain_eco,bench_idle_to_ns,6073
dpd_chain_eco,bench_throughput_pct,100
dpd_chain_eco,cell_area_um2,5680.94
dpd_chain_eco,core_area_um2,19488.1
dpd_chain_eco,die_area_um2,20096.3
dpd_chain_eco,excepted_endpoints,0
dpd_chain_eco,exceptions,1
dpd_chain_eco,hold_slack_ns,0.017281
dpd_chain_eco,period_ns,0.941176
dpd_chain_eco,power_mw,54.2375
dpd_chain_eco,setup_slack_ns,0.014349
dpd_chain_eco,synth_cells,36581
dpd_chain_eco,timed_endpoints,22715
dpd_chain_eco,wire_length_um,259628
dpd_chain_lp,bench_cycles,14979
dpd_chain_lp,bench_feedback_latency_cycles,8
dpd_chain_lp,bench_idle_clocked_cycles,0
dpd_chain_lp,bench_idle_from_ns,421
dpd_chain_lp,bench_idle_to_ns,6073
dpd_chain_lp,bench_throughput_pct,100
dpd_chain_lp,cell_area_um2,5880.39
dpd_chain_lp,core_area_um2,19488.1
dpd_chain_lp,die_area_um2,20096.3
dpd_chain_lp,excepted_endpoints,0
dpd_chain_lp,exceptions,1
dpd_chain_lp,hold_slack_ns,0.01412
dpd_chain_lp,period_ns,0.941176
dpd_chain_lp,power_mw,40.9569
dpd_chain_lp,setup_slack_ns,0.02499
dpd_chain_lp,synth_cells,36713
dpd_chain_lp,timed_endpoints,22879
dpd_chain_lp,wire_length_um,259450
dpd_chain_lp_metal,bench_cycles,14979
dpd_chain_lp_metal,bench_feedback_latency_cycles,8
dpd_chain_lp_metal,bench_idle_clocked_cycles,0
dpd_chain_lp_metal,bench_idle_from_ns,421
dpd_chain_lp_metal,bench_idle_to_ns,6073
dpd_chain_lp_metal,bench_throughput_pct,100
dpd_chain_lp_metal,cell_area_um2,5880.39
dpd_chain_lp_metal,core_area_um2,19488.1
dpd_chain_lp_metal,die_area_um2,20096.3
dpd_chain_lp_metal,excepted_endpoints,0
dpd_chain_lp_metal,exceptions,1
dpd_chain_lp_metal,hold_slack_ns,0.01412
dpd_chain_lp_metal,period_ns,0.941176
dpd_chain_lp_metal,power_mw,41.0324
dpd_chain_lp_metal,setup_slack_ns,0.024989
dpd_chain_lp_metal,synth_cells,36896
dpd_chain_lp_metal,timed_endpoints,22879
dpd_chain_lp_metal,wire_length_um,260054
dpd_chain_metal,bench_cycles,14979
dpd_chain_metal,bench_feedback_latency_cycles,8
dpd_chain_metal,bench_idle_clocked_cycles,0
dpd_chain_metal,bench_idle_from_ns,421
dpd_chain_metal,bench_idle_to_ns,6073
dpd_chain_metal,bench_throughput_pct,100
dpd_chain_metal,cell_area_um2,5789.19
dpd_chain_metal,core_area_um2,19488.1
dpd_chain_metal,die_area_um2,20096.3
dpd_chain_metal,excepted_endpoints,0
dpd_chain_metal,exceptions,1
dpd_chain_metal,hold_slack_ns,0.018439
dpd_chain_metal,period_ns,0.941176
dpd_chain_metal,power_mw,54.2939
dpd_chain_metal,setup_slack_ns,0.025941
dpd_chain_metal,synth_cells,36581
dpd_chain_metal,timed_endpoints,22715
dpd_chain_metal,wire_length_um,260831
dpd_chain_spare,bench_cycles,14979
dpd_chain_spare,bench_feedback_latency_cycles,8
dpd_chain_spare,bench_idle_clocked_cycles,0
dpd_chain_spare,bench_idle_from_ns,421
dpd_chain_spare,bench_idle_to_ns,6073
dpd_chain_spare,bench_throughput_pct,100
dpd_chain_spare,cell_area_um2,5789.19
dpd_chain_spare,core_area_um2,19488.1
dpd_chain_spare,die_area_um2,20096.3
dpd_chain_spare,excepted_endpoints,0
dpd_chain_spare,exceptions,1
dpd_chain_spare,hold_slack_ns,0.018439
dpd_chain_spare,period_ns,0.941176
dpd_chain_spare,power_mw,54.2022
dpd_chain_spare,setup_slack_ns,0.02607
dpd_chain_spare,synth_cells,36429
dpd_chain_spare,timed_endpoints,22715
dpd_chain_spare,wire_length_um,259458
huila_dpd,bench_cycles,11275
huila_dpd,bench_idle_from_ns,343
huila_dpd,bench_idle_to_ns,3169
huila_dpd,bench_latency_cycles,11
huila_dpd,bench_latency_spread_cycles,0
huila_dpd,bench_throughput_pct,100
huila_dpd,bench_workload_from_ns,916
huila_dpd,bench_workload_to_ns,7886
huila_dpd,cell_area_um2,3906.64
huila_dpd,core_area_um2,193357
huila_dpd,die_area_um2,195377
huila_dpd,excepted_endpoints,590
huila_dpd,exceptions,7
huila_dpd,hold_slack_ns,0.016385
huila_dpd,max_delays_ns,10.9412
huila_dpd,period_ns,0.941176
huila_dpd,power_mw,448.396
huila_dpd,setup_slack_ns,0.01954
huila_dpd,synth_cells,19397
huila_dpd,timed_endpoints,18955
huila_dpd,wire_length_um,418237
huila_dpd_1125,bench_cycles,11438
huila_dpd_1125,bench_idle_from_ns,325
huila_dpd_1125,bench_idle_to_ns,2989
huila_dpd_1125,bench_latency_cycles,11
huila_dpd_1125,bench_latency_spread_cycles,0
huila_dpd_1125,bench_throughput_pct,100
huila_dpd_1125,bench_workload_from_ns,848
huila_dpd_1125,bench_workload_to_ns,7672
huila_dpd_1125,cell_area_um2,3983.46
huila_dpd_1125,core_area_um2,193357
huila_dpd_1125,die_area_um2,195377
huila_dpd_1125,excepted_endpoints,590
huila_dpd_1125,exceptions,7
huila_dpd_1125,hold_slack_ns,0.010106
huila_dpd_1125,max_delays_ns,10.8889
huila_dpd_1125,period_ns,0.888889
huila_dpd_1125,power_mw,468.267
huila_dpd_1125,setup_slack_ns,0.019406
huila_dpd_1125,synth_cells,19994
huila_dpd_1125,timed_endpoints,18955
huila_dpd_1125,wire_length_um,424527
huila_dpd_eco,bench_cycles,11275
huila_dpd_eco,bench_idle_from_ns,343
huila_dpd_eco,bench_idle_to_ns,3169
huila_dpd_eco,bench_latency_cycles,11
huila_dpd_eco,bench_latency_spread_cycles,0
huila_dpd_eco,bench_throughput_pct,100
huila_dpd_eco,bench_workload_from_ns,916
huila_dpd_eco,bench_workload_to_ns,7886
huila_dpd_eco,cell_area_um2,3906.64
huila_dpd_eco,core_area_um2,193357
huila_dpd_eco,die_area_um2,195377
huila_dpd_eco,excepted_endpoints,590
huila_dpd_eco,exceptions,7
huila_dpd_eco,hold_slack_ns,0.016385
huila_dpd_eco,max_delays_ns,10.9412
huila_dpd_eco,period_ns,0.941176
huila_dpd_eco,power_mw,449.286
huila_dpd_eco,setup_slack_ns,0.01954
huila_dpd_eco,synth_cells,19397
huila_dpd_eco,timed_endpoints,18955
huila_dpd_eco,wire_length_um,418237
huila_dpd_lp,bench_cycles,11275
huila_dpd_lp,bench_idle_from_ns,343
huila_dpd_lp,bench_idle_to_ns,3169
huila_dpd_lp,bench_latency_cycles,11
huila_dpd_lp,bench_latency_spread_cycles,0
huila_dpd_lp,bench_throughput_pct,100
huila_dpd_lp,bench_workload_from_ns,916
huila_dpd_lp,bench_workload_to_ns,7886
huila_dpd_lp,cell_area_um2,4128.82
huila_dpd_lp,core_area_um2,193357
huila_dpd_lp,die_area_um2,195377
huila_dpd_lp,excepted_endpoints,590
huila_dpd_lp,exceptions,7
huila_dpd_lp,hold_slack_ns,0.01604
huila_dpd_lp,max_delays_ns,10.9412
huila_dpd_lp,period_ns,0.941176
huila_dpd_lp,power_mw,344.231
huila_dpd_lp,setup_slack_ns,0.036921
huila_dpd_lp,synth_cells,19388
huila_dpd_lp,timed_endpoints,18955
huila_dpd_lp,wire_length_um,418633
huila_dpd_lp_metal,bench_cycles,11275
huila_dpd_lp_metal,bench_idle_from_ns,343
huila_dpd_lp_metal,bench_idle_to_ns,3169
huila_dpd_lp_metal,bench_latency_cycles,11
huila_dpd_lp_metal,bench_latency_spread_cycles,0
huila_dpd_lp_metal,bench_throughput_pct,100
huila_dpd_lp_metal,bench_workload_from_ns,916
huila_dpd_lp_metal,bench_workload_to_ns,7886
huila_dpd_lp_metal,cell_area_um2,4128.82
huila_dpd_lp_metal,core_area_um2,193357
huila_dpd_lp_metal,die_area_um2,195377
huila_dpd_lp_metal,excepted_endpoints,590
huila_dpd_lp_metal,exceptions,7
huila_dpd_lp_metal,hold_slack_ns,0.01604
huila_dpd_lp_metal,max_delays_ns,10.9412
huila_dpd_lp_metal,period_ns,0.941176
huila_dpd_lp_metal,power_mw,344.835
huila_dpd_lp_metal,setup_slack_ns,0.036921
huila_dpd_lp_metal,synth_cells,19388
huila_dpd_lp_metal,timed_endpoints,18955
huila_dpd_lp_metal,wire_length_um,418633
huila_dpd_metal,bench_cycles,11275
huila_dpd_metal,bench_idle_from_ns,343
huila_dpd_metal,bench_idle_to_ns,3169
huila_dpd_metal,bench_latency_cycles,11
huila_dpd_metal,bench_latency_spread_cycles,0
huila_dpd_metal,bench_throughput_pct,100
huila_dpd_metal,bench_workload_from_ns,916
huila_dpd_metal,bench_workload_to_ns,7886
huila_dpd_metal,cell_area_um2,3978.6
huila_dpd_metal,core_area_um2,193357
huila_dpd_metal,die_area_um2,195377
huila_dpd_metal,excepted_endpoints,590
huila_dpd_metal,exceptions,7
huila_dpd_metal,hold_slack_ns,0.018148
huila_dpd_metal,max_delays_ns,10.9412
huila_dpd_metal,period_ns,0.941176
huila_dpd_metal,power_mw,450.209
huila_dpd_metal,setup_slack_ns,0.039026
huila_dpd_metal,synth_cells,19381
huila_dpd_metal,timed_endpoints,18955
huila_dpd_metal,wire_length_um,417862
huila_dpd_spare,bench_cycles,11275
huila_dpd_spare,bench_idle_from_ns,343
huila_dpd_spare,bench_idle_to_ns,3169
huila_dpd_spare,bench_latency_cycles,11
huila_dpd_spare,bench_latency_spread_cycles,0
huila_dpd_spare,bench_throughput_pct,100
huila_dpd_spare,bench_workload_from_ns,916
huila_dpd_spare,bench_workload_to_ns,7886
huila_dpd_spare,cell_area_um2,3978.6
huila_dpd_spare,core_area_um2,193357
huila_dpd_spare,die_area_um2,195377
huila_dpd_spare,excepted_endpoints,590
huila_dpd_spare,exceptions,7
huila_dpd_spare,hold_slack_ns,0.018148
huila_dpd_spare,max_delays_ns,10.9412
huila_dpd_spare,period_ns,0.941176
huila_dpd_spare,power_mw,449.476
huila_dpd_spare,setup_slack_ns,0.039026
huila_dpd_spare,synth_cells,19381
huila_dpd_spare,timed_endpoints,18955
huila_dpd_spare,wire_length_um,417862
