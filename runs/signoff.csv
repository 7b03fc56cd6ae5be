name,figure,value
mau,bench_cycle_spread,0
mau,bench_digit_stages,2
mau,bench_irq_latency_cycles,1
mau,bench_mul1024_cycles,605
mau,bench_mul2048_cycles,2213
mau,bench_ops_per_mcycle,1984
mau,bench_workload_cycles,44348
mau,bench_workload_end_ns,71684
mau,bench_workload_operations,88
mau,bench_workload_start_ns,16249
mau,cell_area_um2,7346.56
mau,core_area_um2,26840.3
mau,die_area_um2,28282.9
mau,excepted_endpoints,298
mau,exceptions,18
mau,hold_slack_ns,0.009863
mau,max_delays_ns,11.25
mau,mul1024_stage_cycles,1210
mau,mul2048_stage_cycles,4426
mau,period_ns,1.25
mau,power_mw,53.0598
mau,setup_slack_ns,0.04738
mau,synth_cells,48800
mau,timed_endpoints,29117
mau,wire_length_um,396079
mau_eco,bench_cycle_spread,0
mau_eco,bench_digit_stages,2
mau_eco,bench_grant_cycle_delta,0
mau_eco,bench_grant_zero_reads,228
mau_eco,bench_irq_latency_cycles,1
mau_eco,bench_mul1024_cycles,605
mau_eco,bench_mul2048_cycles,2213
mau_eco,bench_ops_per_mcycle,1984
mau_eco,bench_workload_cycles,44348
mau_eco,bench_workload_end_ns,71684
mau_eco,bench_workload_operations,88
mau_eco,bench_workload_start_ns,16249
mau_eco,cell_area_um2,7351.98
mau_eco,core_area_um2,26840.3
mau_eco,die_area_um2,28282.9
mau_eco,excepted_endpoints,298
mau_eco,exceptions,18
mau_eco,hold_slack_ns,0.00981
mau_eco,max_delays_ns,11.25
mau_eco,mul1024_stage_cycles,1210
mau_eco,mul2048_stage_cycles,4426
mau_eco,period_ns,1.25
mau_eco,power_mw,53.0799
mau_eco,setup_slack_ns,0.042983
mau_eco,synth_cells,48883
mau_eco,timed_endpoints,29117
mau_eco,wire_length_um,398909
