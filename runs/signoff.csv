name,figure,value
chibaite_lse,bench_buckets_per_kcycle,500
chibaite_lse,bench_engine_cycles_per_key,34
chibaite_lse,bench_evicting_age1_buckets_per_kcycle,500
chibaite_lse,bench_evicting_age4_buckets_per_kcycle,500
chibaite_lse,bench_mixed_buckets_per_kcycle,372
chibaite_lse,bench_restart_to_req_cycles,10
chibaite_lse,bench_rsp_to_req_cycles,10
chibaite_lse,bench_sustained_from_ns,6046
chibaite_lse,bench_sustained_to_ns,17166
chibaite_lse,cell_area_um2,4791.48
chibaite_lse,core_area_um2,104162
chibaite_lse,die_area_um2,105848
chibaite_lse,excepted_endpoints,2305
chibaite_lse,exceptions,27
chibaite_lse,hold_slack_ns,0.009195
chibaite_lse,max_delays_ns,5.111
chibaite_lse,period_ns,1.111
chibaite_lse,power_mw,169.253
chibaite_lse,setup_slack_ns,0.100148
chibaite_lse,synth_cells,18805
chibaite_lse,timed_endpoints,75142
chibaite_lse,wire_length_um,715080
lse_partition,bench_buckets_per_kcycle,500
lse_partition,bench_engine_cycles_per_key,34
lse_partition,bench_evicting_age1_buckets_per_kcycle,500
lse_partition,bench_evicting_age4_buckets_per_kcycle,500
lse_partition,bench_mixed_buckets_per_kcycle,372
lse_partition,bench_restart_to_req_cycles,10
lse_partition,bench_rsp_to_req_cycles,10
lse_partition,bench_sustained_from_ns,6046
lse_partition,bench_sustained_to_ns,17166
lse_partition,cell_area_um2,6502.93
lse_partition,core_area_um2,13988.2
lse_partition,die_area_um2,14511.1
lse_partition,excepted_endpoints,0
lse_partition,exceptions,9
lse_partition,hold_slack_ns,0.009847
lse_partition,period_ns,1.111
lse_partition,power_mw,36.4738
lse_partition,setup_slack_ns,0.039243
lse_partition,synth_cells,26367
lse_partition,timed_endpoints,101182
lse_partition,wire_length_um,339091
