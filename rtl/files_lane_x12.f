rtl/svr_reset_sync.sv
rtl/svr_sync2.sv
rtl/svr_clock_gate.sv
rtl/svr_delay_ring.sv
rtl/svr_lane_front.sv
rtl/svr_fourth_power.sv
rtl/svr_cordic_vector.sv
rtl/svr_cordic_rotate.sv
rtl/svr_phase_lane.sv
rtl/svr_lane.sv
rtl/svr_lane_x12.sv
