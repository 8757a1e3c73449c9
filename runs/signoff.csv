name,figure,value
iser_sched,bench_check_latency_max,5
iser_sched,bench_check_rate,1
iser_sched,bench_cycles,12035
iser_sched,bench_dispatch_latency_max,6
iser_sched,bench_dispatch_rate,0.5
iser_sched,bench_response_rate,1
iser_sched,bench_send_cpl_rate,1
iser_sched,cell_area_um2,19912.3
iser_sched,core_area_um2,63086.8
iser_sched,die_area_um2,63086.8
iser_sched,excepted_endpoints,31526
iser_sched,exceptions,8
iser_sched,hold_slack_ns,0.005045
iser_sched,max_delays_ns,0.714
iser_sched,period_ns,0.714
iser_sched,power_mw,94.8804
iser_sched,setup_slack_ns,0.020047
iser_sched,synth_cells,99244
iser_sched,timed_endpoints,160407
iser_sched,wire_length_um,1.1318e+06
iser_sched_b,bench_check_latency_max,5
iser_sched_b,bench_check_rate,1
iser_sched_b,bench_cycles,12147
iser_sched_b,bench_dispatch_latency_max,6
iser_sched_b,bench_dispatch_rate,0.5
iser_sched_b,bench_response_rate,1
iser_sched_b,bench_send_cpl_rate,1
iser_sched_b,cell_area_um2,19912.3
iser_sched_b,core_area_um2,63086.8
iser_sched_b,die_area_um2,63086.8
iser_sched_b,excepted_endpoints,31526
iser_sched_b,exceptions,8
iser_sched_b,hold_slack_ns,0.005045
iser_sched_b,max_delays_ns,0.714
iser_sched_b,period_ns,0.714
iser_sched_b,power_mw,94.6989
iser_sched_b,setup_slack_ns,0.019823
iser_sched_b,synth_cells,99337
iser_sched_b,timed_endpoints,160409
iser_sched_b,wire_length_um,1.13212e+06
