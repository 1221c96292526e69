name,figure,value
dte,bench_ack_latency_after_idle_cycles,8
dte,bench_ack_latency_cycles,9
dte,bench_ack_latency_quiet_cycles,8
dte,bench_bank_hit_lookups_per_cycle,0.923
dte,bench_busy_close_max_cycles,1595
dte,bench_busy_close_min_cycles,1595
dte,bench_idle_from_ns,303.9
dte,bench_idle_to_ns,9403.9
dte,bench_lookups_per_cycle,7
dte,bench_reset_transfers_after_r2,0
dte,bench_sweep_ack_latency_cycles,9
dte,bench_workload_from_ns,796.2
dte,bench_workload_to_ns,4436.2
dte,cell_area_um2,18229.4
dte,core_area_um2,57420.1
dte,die_area_um2,59466.2
dte,excepted_endpoints,0
dte,exceptions,1
dte,hold_slack_ns,0.00366
dte,period_ns,0.909
dte,power_mw,117.084
dte,setup_slack_ns,0.02577
dte,synth_cells,76657
dte,timed_endpoints,142812
dte,wire_length_um,1.28065e+06
