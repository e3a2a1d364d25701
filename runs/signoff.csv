name,figure,value
cqe_seq,bench_adversarial_cqe_per_kcycle,500
cqe_seq,bench_cqe_low_desc_stall_pct,0
cqe_seq,bench_cqe_low_wack_stall_pct,0
cqe_seq,bench_cqe_per_kcycle,1000
cqe_seq,bench_desc_per_kcycle,1000
cqe_seq,bench_dr1_chain2_cqe_per_kcycle,1000
cqe_seq,bench_dr1_chain3_cqe_per_kcycle,1000
cqe_seq,bench_head_latency_max_cycles,12
cqe_seq,bench_head_latency_min_cycles,12
cqe_seq,bench_prompt_reuse_desc_per_kcycle,1000
cqe_seq,bench_random_cqe_per_kcycle,999
cqe_seq,bench_reread_burst_wack_stall_cycles,1
cqe_seq,bench_ring_read_node5_ring_cycles,32
cqe_seq,bench_stride2_cqe_per_kcycle,1000
cqe_seq,bench_stride3_cqe_per_kcycle,998
cqe_seq,bench_sweep_read_stale,0
cqe_seq,bench_workload_mean_latency_cycles,54
cqe_seq,cell_area_um2,3743.76
cqe_seq,core_area_um2,11154.3
cqe_seq,die_area_um2,11864.8
cqe_seq,excepted_endpoints,348
cqe_seq,exceptions,16
cqe_seq,hold_slack_ns,0.000467
cqe_seq,max_delays_ns,1.176
cqe_seq,period_ns,1.176
cqe_seq,power_mw,31.2873
cqe_seq,setup_slack_ns,0.000686
cqe_seq,synth_cells,16497
cqe_seq,timed_endpoints,21308
cqe_seq,wire_length_um,202273
