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
santolina_svr,cell_area_um2,18168
santolina_svr,core_area_um2,32147.9
santolina_svr,die_area_um2,33760.7
santolina_svr,excepted_endpoints,784
santolina_svr,exceptions,16
santolina_svr,hold_slack_ns,0.009558
santolina_svr,max_delays_ns,10.689
santolina_svr,period_ns,0.689655
santolina_svr,power_mw,92.2926
santolina_svr,setup_slack_ns,0.077808
santolina_svr,synth_cells,99804
santolina_svr,throughput_gbaud,8.7
santolina_svr,timed_endpoints,81382
santolina_svr,wire_length_um,559216
santolina_svr_1600,bench_cycles,3258
santolina_svr_1600,bench_dither_hold_errors,30
santolina_svr_1600,bench_dither_step_errors,7
santolina_svr_1600,bench_large_changes,0
santolina_svr_1600,bench_latency_cycles,298
santolina_svr_1600,bench_quadrant_error_rate,0.016
santolina_svr_1600,bench_slips,0
santolina_svr_1600,bench_symbols_per_cycle,6
santolina_svr_1600,bench_workload_end_ns,1836.1
santolina_svr_1600,bench_workload_start_ns,199.4
santolina_svr_1600,cell_area_um2,18168
santolina_svr_1600,core_area_um2,32147.9
santolina_svr_1600,die_area_um2,33760.7
santolina_svr_1600,excepted_endpoints,784
santolina_svr_1600,exceptions,16
santolina_svr_1600,hold_slack_ns,0.009558
santolina_svr_1600,max_delays_ns,10.625
santolina_svr_1600,period_ns,0.625
santolina_svr_1600,power_mw,98.8671
santolina_svr_1600,setup_slack_ns,0.015928
santolina_svr_1600,synth_cells,99804
santolina_svr_1600,throughput_gbaud,9.6
santolina_svr_1600,timed_endpoints,81382
santolina_svr_1600,wire_length_um,559216
santolina_svr_x12,bench_cycles,3258
santolina_svr_x12,bench_dither_hold_errors,30
santolina_svr_x12,bench_dither_step_errors,3
santolina_svr_x12,bench_large_changes,0
santolina_svr_x12,bench_latency_cycles,295
santolina_svr_x12,bench_quadrant_error_rate,0.0148
santolina_svr_x12,bench_slips,0
santolina_svr_x12,bench_symbols_per_cycle,12
santolina_svr_x12,bench_workload_end_ns,1834
santolina_svr_x12,bench_workload_start_ns,199.4
santolina_svr_x12,cell_area_um2,11040.9
santolina_svr_x12,core_area_um2,55049.4
santolina_svr_x12,die_area_um2,57153.6
santolina_svr_x12,excepted_endpoints,784
santolina_svr_x12,exceptions,16
santolina_svr_x12,hold_slack_ns,0.009041
santolina_svr_x12,max_delays_ns,10.689
santolina_svr_x12,period_ns,0.689655
santolina_svr_x12,power_mw,181.22
santolina_svr_x12,setup_slack_ns,0.019298
santolina_svr_x12,synth_cells,44586
santolina_svr_x12,throughput_gbaud,17.4
santolina_svr_x12,timed_endpoints,46014
santolina_svr_x12,wire_length_um,660524
svr_lane_x12,bench_cycles,3258
svr_lane_x12,bench_dither_hold_errors,30
svr_lane_x12,bench_dither_step_errors,3
svr_lane_x12,bench_large_changes,0
svr_lane_x12,bench_latency_cycles,295
svr_lane_x12,bench_quadrant_error_rate,0.0148
svr_lane_x12,bench_slips,0
svr_lane_x12,bench_symbols_per_cycle,12
svr_lane_x12,bench_workload_end_ns,1834
svr_lane_x12,bench_workload_start_ns,199.4
svr_lane_x12,cell_area_um2,1851.6
svr_lane_x12,core_area_um2,2606.2
svr_lane_x12,die_area_um2,2606.2
svr_lane_x12,excepted_endpoints,0
svr_lane_x12,exceptions,2
svr_lane_x12,hold_slack_ns,0.01038
svr_lane_x12,period_ns,0.689655
svr_lane_x12,power_mw,7.63684
svr_lane_x12,setup_slack_ns,0.023024
svr_lane_x12,synth_cells,10194
svr_lane_x12,timed_endpoints,8182
svr_lane_x12,wire_length_um,41946.2
