name,figure,value
port_south,bench_accumulations_per_epoch,36
port_south,bench_cycles,14995
port_south,bench_steady_from_ns,781
port_south,bench_steady_to_ns,2407
port_south,cell_area_um2,3002.17
port_south,core_area_um2,5266.3
port_south,die_area_um2,5509.14
port_south,excepted_endpoints,2516
port_south,exceptions,58
port_south,hold_slack_ns,0.002813
port_south,max_delays_ns,16.1689
port_south,period_ns,0.8889
port_south,power_mw,5.63379
port_south,setup_slack_ns,0.021318
port_south,synth_cells,16282
port_south,timed_endpoints,17124
port_south,wire_length_um,98137.6
port_west,bench_accumulations_per_epoch,36
port_west,bench_cycles,14995
port_west,bench_steady_from_ns,781
port_west,bench_steady_to_ns,2407
port_west,cell_area_um2,3007.21
port_west,core_area_um2,5123.76
port_west,die_area_um2,5509.14
port_west,excepted_endpoints,2516
port_west,exceptions,58
port_west,hold_slack_ns,0.003135
port_west,max_delays_ns,16.1689
port_west,period_ns,0.8889
port_west,power_mw,5.65579
port_west,setup_slack_ns,0.023149
port_west,synth_cells,16282
port_west,timed_endpoints,17124
port_west,wire_length_um,98442.1
rehearsal_port-port_west,bench_accumulations_per_epoch,36
rehearsal_port-port_west,bench_cycles,14995
rehearsal_port-port_west,bench_steady_from_ns,781
rehearsal_port-port_west,bench_steady_to_ns,2407
rehearsal_port-port_west,cell_area_um2,3007.21
rehearsal_port-port_west,core_area_um2,5123.76
rehearsal_port-port_west,die_area_um2,5509.14
rehearsal_port-port_west,excepted_endpoints,2516
rehearsal_port-port_west,exceptions,58
rehearsal_port-port_west,hold_slack_ns,0.003135
rehearsal_port-port_west,max_delays_ns,16.1689
rehearsal_port-port_west,period_ns,0.8889
rehearsal_port-port_west,power_mw,5.65612
rehearsal_port-port_west,setup_slack_ns,0.02315
rehearsal_port-port_west,synth_cells,16286
rehearsal_port-port_west,timed_endpoints,17124
rehearsal_port-port_west,wire_length_um,98526.7
rehearsal_port-saponite,bench_accumulations_per_epoch,36
rehearsal_port-saponite,bench_cycles,14995
rehearsal_port-saponite,bench_steady_from_ns,781
rehearsal_port-saponite,bench_steady_to_ns,2407
rehearsal_port-saponite,cell_area_um2,8768.62
rehearsal_port-saponite,core_area_um2,115369
rehearsal_port-saponite,die_area_um2,116841
rehearsal_port-saponite,excepted_endpoints,1252
rehearsal_port-saponite,exceptions,26
rehearsal_port-saponite,hold_slack_ns,0.007326
rehearsal_port-saponite,max_delays_ns,16.1689
rehearsal_port-saponite,period_ns,0.8889
rehearsal_port-saponite,power_mw,152.261
rehearsal_port-saponite,setup_slack_ns,0.016356
rehearsal_port-saponite,synth_cells,46500
rehearsal_port-saponite,timed_endpoints,54984
rehearsal_port-saponite,wire_length_um,562231
rehearsal_top-saponite,bench_accumulations_per_epoch,36
rehearsal_top-saponite,bench_cycles,14995
rehearsal_top-saponite,bench_steady_from_ns,781
rehearsal_top-saponite,bench_steady_to_ns,2407
rehearsal_top-saponite,cell_area_um2,8768.62
rehearsal_top-saponite,core_area_um2,115369
rehearsal_top-saponite,die_area_um2,116841
rehearsal_top-saponite,excepted_endpoints,1252
rehearsal_top-saponite,exceptions,26
rehearsal_top-saponite,hold_slack_ns,0.007295
rehearsal_top-saponite,max_delays_ns,16.1689
rehearsal_top-saponite,period_ns,0.8889
rehearsal_top-saponite,power_mw,129.637
rehearsal_top-saponite,setup_slack_ns,0.016355
rehearsal_top-saponite,synth_cells,46503
rehearsal_top-saponite,timed_endpoints,54986
rehearsal_top-saponite,wire_length_um,562402
saponite,bench_accumulations_per_epoch,36
saponite,bench_cycles,14995
saponite,bench_steady_from_ns,781
saponite,bench_steady_to_ns,2407
saponite,cell_area_um2,8734.41
saponite,core_area_um2,115369
saponite,die_area_um2,116841
saponite,excepted_endpoints,1252
saponite,exceptions,26
saponite,hold_slack_ns,0.006638
saponite,max_delays_ns,16.1689
saponite,period_ns,0.8889
saponite,power_mw,173.338
saponite,setup_slack_ns,0.013705
saponite,synth_cells,46327
saponite,timed_endpoints,54984
saponite,wire_length_um,527741
