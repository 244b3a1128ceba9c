name,figure,value
tdmr,bench_active_from_ns,1549.48
tdmr,bench_active_to_ns,2960.68
tdmr,bench_cycles,7313
tdmr,bench_decision_latency_edges,329
tdmr,bench_held_from_ns,3060.64
tdmr,bench_held_to_ns,4471.84
tdmr,bench_loop_latency_cycles,17
tdmr,bench_throughput_gbps,1.7007
tdmr,cell_area_um2,5995.75
tdmr,core_area_um2,14025.5
tdmr,die_area_um2,14284.1
tdmr,excepted_endpoints,6396
tdmr,exceptions,7
tdmr,hold_slack_ns,0.009816
tdmr,max_delays_ns,3.528
tdmr,period_ns,1.176
tdmr,power_mw,43.2591
tdmr,setup_slack_ns,0.057368
tdmr,synth_cells,38549
tdmr,timed_endpoints,23656
tdmr,wire_length_um,234069
tdmr_1ghz,bench_active_from_ns,1425.6
tdmr_1ghz,bench_active_to_ns,2625.6
tdmr_1ghz,bench_cycles,7439
tdmr_1ghz,bench_decision_latency_edges,329
tdmr_1ghz,bench_held_from_ns,2710.6
tdmr_1ghz,bench_held_to_ns,3910.6
tdmr_1ghz,bench_loop_latency_cycles,17
tdmr_1ghz,bench_throughput_gbps,2
tdmr_1ghz,cell_area_um2,6215.89
tdmr_1ghz,core_area_um2,14025.5
tdmr_1ghz,die_area_um2,14284.1
tdmr_1ghz,excepted_endpoints,6396
tdmr_1ghz,exceptions,7
tdmr_1ghz,hold_slack_ns,0.011636
tdmr_1ghz,max_delays_ns,3
tdmr_1ghz,period_ns,1
tdmr_1ghz,power_mw,51.3565
tdmr_1ghz,setup_slack_ns,0.020924
tdmr_1ghz,synth_cells,39926
tdmr_1ghz,timed_endpoints,23656
tdmr_1ghz,wire_length_um,234128
tdmr_1ghz_eco1,bench_active_from_ns,1425.6
tdmr_1ghz_eco1,bench_active_to_ns,2625.6
tdmr_1ghz_eco1,bench_cycles,7439
tdmr_1ghz_eco1,bench_decision_latency_edges,329
tdmr_1ghz_eco1,bench_held_from_ns,2710.6
tdmr_1ghz_eco1,bench_held_to_ns,3910.6
tdmr_1ghz_eco1,bench_loop_latency_cycles,17
tdmr_1ghz_eco1,bench_throughput_gbps,2
tdmr_1ghz_eco1,cell_area_um2,6225.94
tdmr_1ghz_eco1,core_area_um2,14025.5
tdmr_1ghz_eco1,die_area_um2,14284.1
tdmr_1ghz_eco1,excepted_endpoints,6404
tdmr_1ghz_eco1,exceptions,9
tdmr_1ghz_eco1,hold_slack_ns,0.011636
tdmr_1ghz_eco1,max_delays_ns,3
tdmr_1ghz_eco1,period_ns,1
tdmr_1ghz_eco1,power_mw,51.3709
tdmr_1ghz_eco1,setup_slack_ns,0.020921
tdmr_1ghz_eco1,synth_cells,39744
tdmr_1ghz_eco1,timed_endpoints,23682
tdmr_1ghz_eco1,wire_length_um,235038
tdmr_1ghz_eco2,bench_active_from_ns,1425.6
tdmr_1ghz_eco2,bench_active_to_ns,2625.6
tdmr_1ghz_eco2,bench_cycles,7439
tdmr_1ghz_eco2,bench_decision_latency_edges,329
tdmr_1ghz_eco2,bench_held_from_ns,2710.6
tdmr_1ghz_eco2,bench_held_to_ns,3910.6
tdmr_1ghz_eco2,bench_loop_latency_cycles,17
tdmr_1ghz_eco2,bench_throughput_gbps,2
tdmr_1ghz_eco2,cell_area_um2,6225.94
tdmr_1ghz_eco2,core_area_um2,14025.5
tdmr_1ghz_eco2,die_area_um2,14284.1
tdmr_1ghz_eco2,excepted_endpoints,6404
tdmr_1ghz_eco2,exceptions,9
tdmr_1ghz_eco2,hold_slack_ns,0.011641
tdmr_1ghz_eco2,max_delays_ns,3
tdmr_1ghz_eco2,period_ns,1
tdmr_1ghz_eco2,power_mw,50.8286
tdmr_1ghz_eco2,setup_slack_ns,0.020226
tdmr_1ghz_eco2,synth_cells,39744
tdmr_1ghz_eco2,timed_endpoints,23682
tdmr_1ghz_eco2,wire_length_um,235038
tdmr_b,bench_active_from_ns,1549.48
tdmr_b,bench_active_to_ns,2960.68
tdmr_b,bench_cycles,7313
tdmr_b,bench_decision_latency_edges,329
tdmr_b,bench_held_from_ns,3060.64
tdmr_b,bench_held_to_ns,4471.84
tdmr_b,bench_loop_latency_cycles,17
tdmr_b,bench_throughput_gbps,1.7007
tdmr_b,cell_area_um2,6176.06
tdmr_b,core_area_um2,14025.5
tdmr_b,die_area_um2,14284.1
tdmr_b,excepted_endpoints,6404
tdmr_b,exceptions,9
tdmr_b,hold_slack_ns,0.011646
tdmr_b,max_delays_ns,3.528
tdmr_b,period_ns,1.176
tdmr_b,power_mw,43.0113
tdmr_b,setup_slack_ns,0.032344
tdmr_b,synth_cells,38510
tdmr_b,timed_endpoints,23682
tdmr_b,wire_length_um,236734
tdmr_b1,bench_active_from_ns,1549.48
tdmr_b1,bench_active_to_ns,2960.68
tdmr_b1,bench_cycles,7313
tdmr_b1,bench_decision_latency_edges,329
tdmr_b1,bench_held_from_ns,3060.64
tdmr_b1,bench_held_to_ns,4471.84
tdmr_b1,bench_loop_latency_cycles,17
tdmr_b1,bench_throughput_gbps,1.7007
tdmr_b1,cell_area_um2,6176.06
tdmr_b1,core_area_um2,14025.5
tdmr_b1,die_area_um2,14284.1
tdmr_b1,excepted_endpoints,6404
tdmr_b1,exceptions,9
tdmr_b1,hold_slack_ns,0.011646
tdmr_b1,max_delays_ns,3.528
tdmr_b1,period_ns,1.176
tdmr_b1,power_mw,43.0117
tdmr_b1,setup_slack_ns,0.032344
tdmr_b1,synth_cells,38784
tdmr_b1,timed_endpoints,23686
tdmr_b1,wire_length_um,236878
tdmr_eco1,bench_active_from_ns,1549.48
tdmr_eco1,bench_active_to_ns,2960.68
tdmr_eco1,bench_cycles,7313
tdmr_eco1,bench_decision_latency_edges,329
tdmr_eco1,bench_held_from_ns,3060.64
tdmr_eco1,bench_held_to_ns,4471.84
tdmr_eco1,bench_loop_latency_cycles,17
tdmr_eco1,bench_throughput_gbps,1.7007
tdmr_eco1,cell_area_um2,6005.87
tdmr_eco1,core_area_um2,14025.5
tdmr_eco1,die_area_um2,14284.1
tdmr_eco1,excepted_endpoints,6404
tdmr_eco1,exceptions,9
tdmr_eco1,hold_slack_ns,0.009639
tdmr_eco1,max_delays_ns,3.528
tdmr_eco1,period_ns,1.176
tdmr_eco1,power_mw,43.2749
tdmr_eco1,setup_slack_ns,0.057342
tdmr_eco1,synth_cells,38510
tdmr_eco1,timed_endpoints,23682
tdmr_eco1,wire_length_um,235362
tdmr_eco2,bench_active_from_ns,1549.48
tdmr_eco2,bench_active_to_ns,2960.68
tdmr_eco2,bench_cycles,7313
tdmr_eco2,bench_decision_latency_edges,329
tdmr_eco2,bench_held_from_ns,3060.64
tdmr_eco2,bench_held_to_ns,4471.84
tdmr_eco2,bench_loop_latency_cycles,17
tdmr_eco2,bench_throughput_gbps,1.7007
tdmr_eco2,cell_area_um2,6005.87
tdmr_eco2,core_area_um2,14025.5
tdmr_eco2,die_area_um2,14284.1
tdmr_eco2,excepted_endpoints,6404
tdmr_eco2,exceptions,9
tdmr_eco2,hold_slack_ns,0.012594
tdmr_eco2,max_delays_ns,3.528
tdmr_eco2,period_ns,1.176
tdmr_eco2,power_mw,42.8068
tdmr_eco2,setup_slack_ns,0.029958
tdmr_eco2,synth_cells,38510
tdmr_eco2,timed_endpoints,23682
tdmr_eco2,wire_length_um,235362
