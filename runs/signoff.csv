name,figure,value
corsica_bank,bench_cycles,1359
corsica_bank,bench_read_cells_per_cycle,4
corsica_bank,bench_write_cells_per_cycle,4
corsica_bank,cell_area_um2,1680.64
corsica_bank,core_area_um2,24892.8
corsica_bank,die_area_um2,25607.7
corsica_bank,excepted_endpoints,0
corsica_bank,exceptions,2
corsica_bank,hold_slack_ns,0.005052
corsica_bank,period_ns,0.889
corsica_bank,power_mw,64.9928
corsica_bank,setup_slack_ns,0.002014
corsica_bank,synth_cells,6948
corsica_bank,timed_endpoints,12904
corsica_bank,wire_length_um,327244
