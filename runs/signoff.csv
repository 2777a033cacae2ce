name,figure,value
pusch_rx,bench_drain_cycles,972
pusch_rx,bench_latency_M12,180
pusch_rx,bench_latency_M24,180
pusch_rx,bench_latency_M36,180
pusch_rx,bench_latency_M48,180
pusch_rx,bench_latency_M60,180
pusch_rx,bench_latency_M72,180
pusch_rx,bench_latency_cycles,180
pusch_rx,bench_subframe_cycles,2052
pusch_rx,cell_area_um2,18142
pusch_rx,core_area_um2,52408.7
pusch_rx,die_area_um2,53747.7
pusch_rx,excepted_endpoints,1230
pusch_rx,exceptions,10
pusch_rx,hold_slack_ns,0.006867
pusch_rx,max_delays_ns,1.7778
pusch_rx,period_ns,0.8889
pusch_rx,power_mw,78.4917
pusch_rx,setup_slack_ns,0.035482
pusch_rx,synth_cells,93072
pusch_rx,timed_endpoints,100952
pusch_rx,wire_length_um,1.08789e+06
