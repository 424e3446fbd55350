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
santolina_svr,cell_area_um2,17668.3
santolina_svr,core_area_um2,32147.9
santolina_svr,die_area_um2,33760.7
santolina_svr,excepted_endpoints,784
santolina_svr,exceptions,16
santolina_svr,hold_slack_ns,0.009674
santolina_svr,max_delays_ns,10.689
santolina_svr,period_ns,0.689655
santolina_svr,power_mw,90.885
santolina_svr,setup_slack_ns,0.024786
santolina_svr,synth_cells,100024
santolina_svr,throughput_gbaud,8.7
santolina_svr,timed_endpoints,81382
santolina_svr,wire_length_um,538256
