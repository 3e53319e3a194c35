name,figure,value
ctn_node,bench_activity_end_ns,6594.8
ctn_node,bench_activity_start_ns,5685.8
ctn_node,bench_context_command_cycles,65
ctn_node,bench_cycles,7546
ctn_node,bench_idle_activity_end_ns,6409.36
ctn_node,bench_idle_activity_start_ns,5500.36
ctn_node,bench_idle_reductions_per_kcycle,0
ctn_node,bench_lone_barrier_latency_cycles,27
ctn_node,bench_quarter_activity_end_ns,6594.8
ctn_node,bench_quarter_activity_start_ns,5685.8
ctn_node,bench_quarter_reductions_per_kcycle,1000
ctn_node,bench_reduce_latency_cycles,27
ctn_node,bench_reductions_per_kcycle,1000
ctn_node,bench_release_latency_cycles,11
ctn_node,bench_short_credit_reductions_per_kcycle,304
ctn_node,bench_vector_records,190
ctn_node,cell_area_um2,9218.67
ctn_node,core_area_um2,250356
ctn_node,die_area_um2,251223
ctn_node,excepted_endpoints,5424
ctn_node,exceptions,10
ctn_node,hold_slack_ns,-0.035222
ctn_node,max_delays_ns,10.909
ctn_node,period_ns,0.909
ctn_node,power_mw,181.48
ctn_node,setup_slack_ns,-0.043971
ctn_node,synth_cells,50620
ctn_node,timed_endpoints,83053
ctn_node,wire_length_um,843665
port_tile,bench_activity_end_ns,6594.8
port_tile,bench_activity_start_ns,5685.8
port_tile,bench_context_command_cycles,65
port_tile,bench_cycles,7546
port_tile,bench_idle_activity_end_ns,6409.36
port_tile,bench_idle_activity_start_ns,5500.36
port_tile,bench_idle_reductions_per_kcycle,0
port_tile,bench_lone_barrier_latency_cycles,27
port_tile,bench_quarter_activity_end_ns,6594.8
port_tile,bench_quarter_activity_start_ns,5685.8
port_tile,bench_quarter_reductions_per_kcycle,1000
port_tile,bench_reduce_latency_cycles,27
port_tile,bench_reductions_per_kcycle,1000
port_tile,bench_release_latency_cycles,11
port_tile,bench_short_credit_reductions_per_kcycle,304
port_tile,bench_vector_records,190
port_tile,cell_area_um2,7172.43
port_tile,core_area_um2,13208.7
port_tile,die_area_um2,13255.7
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.003553
port_tile,period_ns,0.909
port_tile,power_mw,5.9464
port_tile,setup_slack_ns,0.000849
port_tile,synth_cells,39036
port_tile,timed_endpoints,51093
port_tile,wire_length_um,452229
