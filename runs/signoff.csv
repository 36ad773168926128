name,figure,value
aksu_luf,bench_factor_cycles,14678
aksu_luf,bench_load_cycles,4096
aksu_luf,bench_operand_latency_cycles,2
aksu_luf,bench_unload_cycles,4096
aksu_luf,cell_area_um2,3580.6
aksu_luf,core_area_um2,13609.1
aksu_luf,die_area_um2,84417.5
aksu_luf,excepted_endpoints,1470
aksu_luf,exceptions,16
aksu_luf,hold_slack_ns,0.008279
aksu_luf,max_delays_ns,13.333
aksu_luf,period_ns,1.111
aksu_luf,power_mw,262.097
aksu_luf,setup_slack_ns,0.171797
aksu_luf,synth_cells,13984
aksu_luf,timed_endpoints,25710
aksu_luf,wire_length_um,419538
aksu_luf_1000,bench_factor_cycles,14678
aksu_luf_1000,bench_load_cycles,4096
aksu_luf_1000,bench_operand_latency_cycles,2
aksu_luf_1000,bench_unload_cycles,4096
aksu_luf_1000,cell_area_um2,3447.81
aksu_luf_1000,core_area_um2,13609.1
aksu_luf_1000,die_area_um2,84417.5
aksu_luf_1000,excepted_endpoints,1469
aksu_luf_1000,exceptions,16
aksu_luf_1000,hold_slack_ns,0.006911
aksu_luf_1000,max_delays_ns,13
aksu_luf_1000,period_ns,1
aksu_luf_1000,power_mw,290.496
aksu_luf_1000,setup_slack_ns,0.077834
aksu_luf_1000,synth_cells,14186
aksu_luf_1000,timed_endpoints,25712
aksu_luf_1000,wire_length_um,417682
aksu_luf_b,bench_factor_cycles,14678
aksu_luf_b,bench_load_cycles,4096
aksu_luf_b,bench_operand_latency_cycles,2
aksu_luf_b,bench_unload_cycles,4096
aksu_luf_b,cell_area_um2,3582.93
aksu_luf_b,core_area_um2,13609.1
aksu_luf_b,die_area_um2,84417.5
aksu_luf_b,excepted_endpoints,1469
aksu_luf_b,exceptions,16
aksu_luf_b,hold_slack_ns,0.006637
aksu_luf_b,max_delays_ns,13.333
aksu_luf_b,period_ns,1.111
aksu_luf_b,power_mw,261.948
aksu_luf_b,setup_slack_ns,0.170825
aksu_luf_b,synth_cells,13963
aksu_luf_b,timed_endpoints,25714
aksu_luf_b,wire_length_um,424171
aksu_luf_eco,bench_factor_cycles,14678
aksu_luf_eco,bench_load_cycles,4096
aksu_luf_eco,bench_operand_latency_cycles,2
aksu_luf_eco,bench_unload_cycles,4096
aksu_luf_eco,cell_area_um2,3580.6
aksu_luf_eco,core_area_um2,13609.1
aksu_luf_eco,die_area_um2,84417.5
aksu_luf_eco,excepted_endpoints,1470
aksu_luf_eco,exceptions,16
aksu_luf_eco,hold_slack_ns,0.008282
aksu_luf_eco,max_delays_ns,13.333
aksu_luf_eco,period_ns,1.111
aksu_luf_eco,power_mw,262.098
aksu_luf_eco,setup_slack_ns,0.171794
aksu_luf_eco,synth_cells,13963
aksu_luf_eco,timed_endpoints,25714
aksu_luf_eco,wire_length_um,419675
lu_bank,bench_factor_cycles,14678
lu_bank,bench_load_cycles,4096
lu_bank,bench_operand_latency_cycles,2
lu_bank,bench_unload_cycles,4096
lu_bank,cell_area_um2,3584.1
lu_bank,core_area_um2,16649.5
lu_bank,die_area_um2,16929.4
lu_bank,excepted_endpoints,0
lu_bank,exceptions,4
lu_bank,hold_slack_ns,0.010515
lu_bank,period_ns,1.111
lu_bank,power_mw,59.1817
lu_bank,setup_slack_ns,0.024779
lu_bank,synth_cells,19909
lu_bank,timed_endpoints,17818
lu_bank,wire_length_um,219977
lu_bank_1000,bench_factor_cycles,14678
lu_bank_1000,bench_load_cycles,4096
lu_bank_1000,bench_operand_latency_cycles,2
lu_bank_1000,bench_unload_cycles,4096
lu_bank_1000,cell_area_um2,3482.04
lu_bank_1000,core_area_um2,16649.5
lu_bank_1000,die_area_um2,16929.4
lu_bank_1000,excepted_endpoints,0
lu_bank_1000,exceptions,4
lu_bank_1000,hold_slack_ns,0.002764
lu_bank_1000,period_ns,1
lu_bank_1000,power_mw,65.5415
lu_bank_1000,setup_slack_ns,0.003709
lu_bank_1000,synth_cells,20336
lu_bank_1000,timed_endpoints,17818
lu_bank_1000,wire_length_um,210856
