name,figure,value
trf_tile,bench_input_rows_per_kcycle,2000
trf_tile,bench_operand_rows_per_kcycle,16000
trf_tile,bench_row_latency_cycles,4
trf_tile,bench_workload_end_ns,2041
trf_tile,bench_workload_start_ns,41
trf_tile,cell_area_um2,2922.6
trf_tile,core_area_um2,4427.89
trf_tile,die_area_um2,4733.13
trf_tile,excepted_endpoints,0
trf_tile,exceptions,2
trf_tile,hold_slack_ns,0.00421
trf_tile,period_ns,1
trf_tile,power_mw,4.04446
trf_tile,setup_slack_ns,0.003803
trf_tile,synth_cells,10239
trf_tile,timed_endpoints,19580
trf_tile,wire_length_um,149743
