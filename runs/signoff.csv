name,figure,value
spm_partition,bench_lines_per_kcycle,4000
spm_partition,bench_read_latency_cycles,8
spm_partition,bench_single_partition_lines_per_kcycle,1000
spm_partition,cell_area_um2,4543.29
spm_partition,core_area_um2,31866.3
spm_partition,die_area_um2,33469.9
spm_partition,excepted_endpoints,358
spm_partition,exceptions,8
spm_partition,hold_slack_ns,0.005298
spm_partition,max_delays_ns,0.943
spm_partition,period_ns,0.943
spm_partition,power_mw,65.0184
spm_partition,setup_slack_ns,0.002151
spm_partition,synth_cells,23103
spm_partition,timed_endpoints,23360
spm_partition,wire_length_um,448744
