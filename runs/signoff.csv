name,figure,value
trf_tile,bench_input_rows_per_kcycle,2000
trf_tile,bench_operand_rows_per_kcycle,16000
trf_tile,bench_row_latency_cycles,4
trf_tile,bench_workload_end_ns,2041
trf_tile,bench_workload_start_ns,41
trf_tile,cell_area_um2,2423.53
trf_tile,core_area_um2,4427.89
trf_tile,die_area_um2,4733.13
trf_tile,excepted_endpoints,0
trf_tile,exceptions,2
trf_tile,hold_slack_ns,0.007719
trf_tile,period_ns,1
trf_tile,power_mw,2.76916
trf_tile,setup_slack_ns,0.005438
trf_tile,synth_cells,9164
trf_tile,timed_endpoints,19632
trf_tile,wire_length_um,132948
trf_tile_1g15,bench_input_rows_per_kcycle,2000
trf_tile_1g15,bench_operand_rows_per_kcycle,16000
trf_tile_1g15,bench_row_latency_cycles,4
trf_tile_1g15,bench_workload_end_ns,1776
trf_tile_1g15,bench_workload_start_ns,36
trf_tile_1g15,cell_area_um2,2415.48
trf_tile_1g15,core_area_um2,4427.89
trf_tile_1g15,die_area_um2,4733.13
trf_tile_1g15,excepted_endpoints,0
trf_tile_1g15,exceptions,2
trf_tile_1g15,hold_slack_ns,0.006925
trf_tile_1g15,period_ns,0.869
trf_tile_1g15,power_mw,3.27567
trf_tile_1g15,setup_slack_ns,0.014798
trf_tile_1g15,synth_cells,8916
trf_tile_1g15,timed_endpoints,19632
trf_tile_1g15,wire_length_um,133951
trf_top,bench_input_rows_per_kcycle,2000
trf_top,bench_operand_rows_per_kcycle,16000
trf_top,bench_row_latency_cycles,4
trf_top,bench_workload_end_ns,2041
trf_top,bench_workload_start_ns,41
trf_top,cell_area_um2,2543.54
trf_top,core_area_um2,51921.8
trf_top,die_area_um2,52209.8
trf_top,excepted_endpoints,0
trf_top,exceptions,2
trf_top,hold_slack_ns,0.001829
trf_top,period_ns,1
trf_top,power_mw,33.3415
trf_top,setup_slack_ns,0.01349
trf_top,synth_cells,6916
trf_top,timed_endpoints,25198
trf_top,wire_length_um,295062
trf_top_1g15,bench_input_rows_per_kcycle,2000
trf_top_1g15,bench_operand_rows_per_kcycle,16000
trf_top_1g15,bench_row_latency_cycles,4
trf_top_1g15,bench_workload_end_ns,1776
trf_top_1g15,bench_workload_start_ns,36
trf_top_1g15,cell_area_um2,2497.36
trf_top_1g15,core_area_um2,51921.8
trf_top_1g15,die_area_um2,52209.8
trf_top_1g15,excepted_endpoints,0
trf_top_1g15,exceptions,2
trf_top_1g15,hold_slack_ns,0.005307
trf_top_1g15,period_ns,0.869
trf_top_1g15,power_mw,39.0931
trf_top_1g15,setup_slack_ns,0.00597
trf_top_1g15,synth_cells,6911
trf_top_1g15,timed_endpoints,25226
trf_top_1g15,wire_length_um,284033
trf_top_eco1,bench_input_rows_per_kcycle,2000
trf_top_eco1,bench_operand_rows_per_kcycle,16000
trf_top_eco1,bench_row_latency_cycles,4
trf_top_eco1,bench_workload_end_ns,2041
trf_top_eco1,bench_workload_start_ns,41
trf_top_eco1,cell_area_um2,2515.18
trf_top_eco1,core_area_um2,51921.8
trf_top_eco1,die_area_um2,52209.8
trf_top_eco1,excepted_endpoints,0
trf_top_eco1,exceptions,2
trf_top_eco1,hold_slack_ns,0.004549
trf_top_eco1,period_ns,1
trf_top_eco1,power_mw,39.2185
trf_top_eco1,setup_slack_ns,0.012103
trf_top_eco1,synth_cells,6916
trf_top_eco1,timed_endpoints,25204
trf_top_eco1,wire_length_um,306278
