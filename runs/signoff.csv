name,figure,value
carrier_recovery,bench_busy_end_ns,212775
carrier_recovery,bench_busy_start_ns,77776.8
carrier_recovery,bench_idle_end_ns,143937
carrier_recovery,bench_idle_start_ns,121678
carrier_recovery,bench_latency_cycles,8856
carrier_recovery,bench_msym_per_s,115.009
carrier_recovery,cell_area_um2,760197
carrier_recovery,core_area_um2,3.57958e+06
carrier_recovery,die_area_um2,3.7532e+06
carrier_recovery,excepted_endpoints,316
carrier_recovery,exceptions,16
carrier_recovery,hold_slack_ns,0.097135
carrier_recovery,max_delays_ns,8.695
carrier_recovery,period_ns,8.695
carrier_recovery,power_mw,56.31
carrier_recovery,setup_slack_ns,1.36548
carrier_recovery,synth_cells,41423
carrier_recovery,timed_endpoints,25262
carrier_recovery,wire_length_um,2.19081e+06
carrier_recovery-eco,bench_busy_end_ns,265676
carrier_recovery-eco,bench_busy_start_ns,77776.8
carrier_recovery-eco,bench_idle_end_ns,143937
carrier_recovery-eco,bench_idle_start_ns,121678
carrier_recovery-eco,bench_latency_cycles,8856
carrier_recovery-eco,bench_msym_per_s,115.009
carrier_recovery-eco,cell_area_um2,764673
carrier_recovery-eco,core_area_um2,3.57958e+06
carrier_recovery-eco,die_area_um2,3.7532e+06
carrier_recovery-eco,excepted_endpoints,316
carrier_recovery-eco,exceptions,16
carrier_recovery-eco,hold_slack_ns,0.099333
carrier_recovery-eco,max_delays_ns,8.695
carrier_recovery-eco,period_ns,8.695
carrier_recovery-eco,power_mw,56.1714
carrier_recovery-eco,setup_slack_ns,1.02361
carrier_recovery-eco,synth_cells,41747
carrier_recovery-eco,timed_endpoints,25462
carrier_recovery-eco,wire_length_um,2.20844e+06
