name,figure,value
santolina_svr,bench_cycles,3258
santolina_svr,bench_dither_hold_errors,30
santolina_svr,bench_dither_step_errors,7
santolina_svr,bench_large_changes,0
santolina_svr,bench_latency_cycles,298
santolina_svr,bench_quadrant_error_rate,0.016
santolina_svr,bench_slips,0
santolina_svr,bench_symbols_per_cycle,6
santolina_svr,bench_workload_end_ns,1836.1
santolina_svr,bench_workload_start_ns,199.4
santolina_svr,cell_area_um2,17292.8
santolina_svr,core_area_um2,32147.9
santolina_svr,die_area_um2,33760.7
santolina_svr,excepted_endpoints,712
santolina_svr,exceptions,16
santolina_svr,hold_slack_ns,0.009409
santolina_svr,max_delays_ns,10.689
santolina_svr,period_ns,0.689655
santolina_svr,power_mw,114.321
santolina_svr,setup_slack_ns,0.014613
santolina_svr,synth_cells,97501
santolina_svr,throughput_gbaud,8.7
santolina_svr,timed_endpoints,80452
santolina_svr,wire_length_um,521803
santolina_svr-frames,bench_cycles,3258
santolina_svr-frames,bench_dither_hold_errors,30
santolina_svr-frames,bench_dither_step_errors,7
santolina_svr-frames,bench_large_changes,0
santolina_svr-frames,bench_latency_cycles,298
santolina_svr-frames,bench_quadrant_error_rate,0.016
santolina_svr-frames,bench_slips,0
santolina_svr-frames,bench_symbols_per_cycle,6
santolina_svr-frames,bench_workload_end_ns,1836.1
santolina_svr-frames,bench_workload_start_ns,199.4
santolina_svr-frames,cell_area_um2,17318.2
santolina_svr-frames,core_area_um2,32147.9
santolina_svr-frames,die_area_um2,33760.7
santolina_svr-frames,excepted_endpoints,776
santolina_svr-frames,exceptions,16
santolina_svr-frames,hold_slack_ns,0.009126
santolina_svr-frames,max_delays_ns,10.689
santolina_svr-frames,period_ns,0.689655
santolina_svr-frames,power_mw,114.372
santolina_svr-frames,setup_slack_ns,0.014568
santolina_svr-frames,synth_cells,98198
santolina_svr-frames,throughput_gbaud,8.7
santolina_svr-frames,timed_endpoints,80580
santolina_svr-frames,wire_length_um,526577
