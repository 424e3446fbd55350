rtl/svr_reset_sync.sv
rtl/svr_sync2.sv
rtl/svr_clock_gate.sv
rtl/svr_delay_ring.sv
rtl/svr_sram_256x32.sv
rtl/svr_lane_front.sv
rtl/svr_fourth_power.sv
rtl/svr_cordic_vector.sv
rtl/svr_cordic_rotate.sv
rtl/svr_phase_lane.sv
rtl/svr_lane.sv
rtl/svr_tracker.sv
rtl/svr_window.sv
rtl/svr_unwrap.sv
rtl/svr_frame_track.sv
rtl/svr_frame_buffer.sv
rtl/svr_slip_corrector.sv
rtl/svr_register_core.sv
rtl/svr_register_port.sv
rtl/svr_lane_x12.sv
rtl/santolina_svr_x12.sv
