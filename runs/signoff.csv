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
carrier_recovery_140,bench_busy_end_ns,218281
carrier_recovery_140,bench_busy_start_ns,63942.3
carrier_recovery_140,bench_idle_end_ns,118286
carrier_recovery_140,bench_idle_start_ns,100002
carrier_recovery_140,bench_latency_cycles,8856
carrier_recovery_140,bench_msym_per_s,140.017
carrier_recovery_140,cell_area_um2,802460
carrier_recovery_140,core_area_um2,3.57958e+06
carrier_recovery_140,die_area_um2,3.7532e+06
carrier_recovery_140,excepted_endpoints,316
carrier_recovery_140,exceptions,16
carrier_recovery_140,hold_slack_ns,0.095875
carrier_recovery_140,max_delays_ns,7.142
carrier_recovery_140,period_ns,7.142
carrier_recovery_140,power_mw,69.6097
carrier_recovery_140,setup_slack_ns,0.491806
carrier_recovery_140,synth_cells,44420
carrier_recovery_140,timed_endpoints,25562
carrier_recovery_140,wire_length_um,2.2849e+06
carrier_recovery_140-metal,bench_busy_end_ns,218281
carrier_recovery_140-metal,bench_busy_start_ns,63942.3
carrier_recovery_140-metal,bench_idle_end_ns,391917
carrier_recovery_140-metal,bench_idle_start_ns,373634
carrier_recovery_140-metal,bench_latency_cycles,8856
carrier_recovery_140-metal,bench_msym_per_s,140.017
carrier_recovery_140-metal,cell_area_um2,802460
carrier_recovery_140-metal,core_area_um2,3.57958e+06
carrier_recovery_140-metal,die_area_um2,3.7532e+06
carrier_recovery_140-metal,excepted_endpoints,316
carrier_recovery_140-metal,exceptions,16
carrier_recovery_140-metal,hold_slack_ns,0.095882
carrier_recovery_140-metal,max_delays_ns,7.142
carrier_recovery_140-metal,period_ns,7.142
carrier_recovery_140-metal,power_mw,69.649
carrier_recovery_140-metal,setup_slack_ns,0.243772
carrier_recovery_140-metal,synth_cells,44587
carrier_recovery_140-metal,timed_endpoints,25574
carrier_recovery_140-metal,wire_length_um,2.29364e+06
carrier_recovery_lp,bench_busy_end_ns,265676
carrier_recovery_lp,bench_busy_start_ns,77776.8
carrier_recovery_lp,bench_idle_end_ns,476964
carrier_recovery_lp,bench_idle_start_ns,454705
carrier_recovery_lp,bench_latency_cycles,8856
carrier_recovery_lp,bench_msym_per_s,115.009
carrier_recovery_lp,cell_area_um2,786559
carrier_recovery_lp,core_area_um2,3.57958e+06
carrier_recovery_lp,die_area_um2,3.7532e+06
carrier_recovery_lp,excepted_endpoints,326
carrier_recovery_lp,exceptions,16
carrier_recovery_lp,hold_slack_ns,0.097713
carrier_recovery_lp,max_delays_ns,8.695
carrier_recovery_lp,period_ns,8.695
carrier_recovery_lp,power_mw,37.6655
carrier_recovery_lp,setup_slack_ns,1.3847
carrier_recovery_lp,synth_cells,42319
carrier_recovery_lp,timed_endpoints,27093
carrier_recovery_lp,wire_length_um,2.28944e+06
