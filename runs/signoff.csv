name,figure,value
amb_chip,bench_full_load_end_ns,138191
amb_chip,bench_full_load_start_ns,113939
amb_chip,bench_idle_end_ns,139762
amb_chip,bench_idle_start_ns,108355
amb_chip,bench_nb_pass_cycles,8.03
amb_chip,bench_quarter_end_ns,129293
amb_chip,bench_quarter_start_ns,108355
amb_chip,bench_read_return_cycles,24
amb_chip,bench_sb_pass_cycles,6.94
amb_chip,cell_area_um2,436077
amb_chip,core_area_um2,2.03378e+06
amb_chip,die_area_um2,1.05625e+07
amb_chip,excepted_endpoints,1496
amb_chip,exceptions,22
amb_chip,hold_slack_ns,0.031652
amb_chip,max_delays_ns,7.27
amb_chip,period_ns,7.27
amb_chip,power_mw,36.4492
amb_chip,setup_slack_ns,-4.71507
amb_chip,synth_cells,15928
amb_chip,timed_endpoints,25919
amb_chip,wire_length_um,1.93128e+06
amb_chip_eco1,bench_full_load_end_ns,138191
amb_chip_eco1,bench_full_load_start_ns,113939
amb_chip_eco1,bench_idle_end_ns,139762
amb_chip_eco1,bench_idle_start_ns,108355
amb_chip_eco1,bench_nb_pass_cycles,8.03
amb_chip_eco1,bench_quarter_end_ns,129293
amb_chip_eco1,bench_quarter_start_ns,108355
amb_chip_eco1,bench_read_return_cycles,24
amb_chip_eco1,bench_sb_pass_cycles,6.94
amb_chip_eco1,cell_area_um2,401930
amb_chip_eco1,core_area_um2,1.99128e+06
amb_chip_eco1,die_area_um2,1.05625e+07
amb_chip_eco1,excepted_endpoints,1488
amb_chip_eco1,exceptions,22
amb_chip_eco1,hold_slack_ns,0.031819
amb_chip_eco1,max_delays_ns,7.27
amb_chip_eco1,period_ns,7.27
amb_chip_eco1,power_mw,35.84
amb_chip_eco1,setup_slack_ns,-4.60444
amb_chip_eco1,synth_cells,15080
amb_chip_eco1,timed_endpoints,25614
amb_chip_eco1,wire_length_um,1.75537e+06
