name,figure,value
corsica_alloc,bench_cycles,1359
corsica_alloc,bench_read_cells_per_cycle,4
corsica_alloc,bench_write_cells_per_cycle,4
corsica_alloc,cell_area_um2,7116.06
corsica_alloc,core_area_um2,13536.8
corsica_alloc,die_area_um2,14068.1
corsica_alloc,excepted_endpoints,0
corsica_alloc,exceptions,2
corsica_alloc,hold_slack_ns,0.008208
corsica_alloc,period_ns,0.889
corsica_alloc,power_mw,39.1936
corsica_alloc,setup_slack_ns,-0.024773
corsica_alloc,synth_cells,36600
corsica_alloc,timed_endpoints,40174
corsica_alloc,wire_length_um,328778
corsica_bank,bench_cycles,1359
corsica_bank,bench_read_cells_per_cycle,4
corsica_bank,bench_write_cells_per_cycle,4
corsica_bank,cell_area_um2,1652.98
corsica_bank,core_area_um2,24892.8
corsica_bank,die_area_um2,25607.7
corsica_bank,excepted_endpoints,0
corsica_bank,exceptions,2
corsica_bank,hold_slack_ns,0.006002
corsica_bank,period_ns,0.889
corsica_bank,power_mw,64.9387
corsica_bank,setup_slack_ns,0.007458
corsica_bank,synth_cells,6950
corsica_bank,timed_endpoints,12904
corsica_bank,wire_length_um,325102
corsica_pb,bench_cycles,1359
corsica_pb,bench_read_cells_per_cycle,4
corsica_pb,bench_write_cells_per_cycle,4
corsica_pb,cell_area_um2,6746.37
corsica_pb,core_area_um2,156870
corsica_pb,die_area_um2,156936
corsica_pb,excepted_endpoints,60
corsica_pb,exceptions,3
corsica_pb,hold_slack_ns,-0.002134
corsica_pb,max_delays_ns,0.889
corsica_pb,period_ns,0.889
corsica_pb,power_mw,351.527
corsica_pb,setup_slack_ns,-0.018211
corsica_pb,synth_cells,15536
corsica_pb,timed_endpoints,32714
corsica_pb,wire_length_um,1.672e+06
