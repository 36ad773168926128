name,figure,value
lu_bank,bench_factor_cycles,14678
lu_bank,bench_load_cycles,4096
lu_bank,bench_operand_latency_cycles,2
lu_bank,bench_unload_cycles,4096
lu_bank,cell_area_um2,3802.29
lu_bank,core_area_um2,16649.5
lu_bank,die_area_um2,16929.4
lu_bank,excepted_endpoints,0
lu_bank,exceptions,4
lu_bank,hold_slack_ns,0.009381
lu_bank,period_ns,1.111
lu_bank,power_mw,59.6484
lu_bank,setup_slack_ns,0.003892
lu_bank,synth_cells,19909
lu_bank,timed_endpoints,17818
lu_bank,wire_length_um,219106
