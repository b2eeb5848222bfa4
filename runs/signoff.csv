name,figure,value
jocote_nce,bench_copy_in_beats_per_kcycle,871
jocote_nce,bench_copy_out_beats_per_kcycle,874
jocote_nce,bench_cpl_latency_cycles,6
jocote_nce,bench_dealloc_reqs_per_kcycle,1000
jocote_nce,cell_area_um2,11461.6
jocote_nce,core_area_um2,48489.7
jocote_nce,die_area_um2,50439
jocote_nce,excepted_endpoints,8
jocote_nce,exceptions,4
jocote_nce,hold_slack_ns,0.003297
jocote_nce,max_delays_ns,1
jocote_nce,period_ns,1
jocote_nce,power_mw,127.702
jocote_nce,setup_slack_ns,0.010198
jocote_nce,synth_cells,63678
jocote_nce,timed_endpoints,70500
jocote_nce,wire_length_um,757772
