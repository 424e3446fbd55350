# CLOCK

# The lane runs at the core period of the 1.45 GHz grade, which the flow and sign-off set in CORE_PERIOD_PS.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: 689.655 for the 1.45 GHz grade"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE

if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    # Functional mode holds scan_en low. The flow sets SCAN_EN_FREE=1 to leave it free, so that hold repair
    # also sees the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS

# The top drives the lane from its clock tree and from BUFx2-class cells, and each output loads one top input
# and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Stream data and its valid come from the top's input pins with the top's own 310 ps budget. Lane data crosses the
# west column, and the spine as well for odd lanes, about 140 um at most, so 150 ps of top wire. The valid fans out
# from one pin at mid-height to all twelve lanes, up to 217 um away, so 190 ps. Inside the lane lane_data goes
# straight to the input register and data_valid to its clock gate.
set_input_delay {*}$core_clock -max 460 [get_ports lane_data*]
set_input_delay {*}$core_clock -min 0 [get_ports lane_data*]
set_input_delay {*}$core_clock -max 500 [get_ports data_valid]
set_input_delay {*}$core_clock -min 0 [get_ports data_valid]

# Coefficients, window sums and unwrapped angles leave top registers that stand beside the lane's band in the
# spine, so the top takes its clock-to-output and a short wire, 150 ps. The logic is on the lane's side.
set near_inputs [get_ports {coef* window_sum* unwrapped*}]
set_input_delay {*}$core_clock -max 150 $near_inputs
set_input_delay {*}$core_clock -min 0 $near_inputs

# The reset and the input valid leave one top register each for all twelve lanes, up to 240 um away (the reset
# synchronizer at mid-south, the input register at the west edge). The ring settings come from one register of the
# register port at mid-north, and the ring decision behind them in the lane needs more of the period, so the top
# buffers them to reach every band in 300 ps.
set far_inputs [get_ports {rst in_valid}]
set_input_delay {*}$core_clock -max 400 $far_inputs
set_input_delay {*}$core_clock -min 0 $far_inputs
set ring_inputs [get_ports {ring_low* ring_high*}]
set_input_delay {*}$core_clock -max 300 $ring_inputs
set_input_delay {*}$core_clock -min 0 $ring_inputs

# Every output leaves a lane register. The lane keeps 170 ps for its clock-to-output and the wire to its pin edge,
# and the top takes the rest: the tracker's pair sums, the window's input registers, the unwrapper, and the frame
# buffer's write registers up to 170 um away in the SRAM band.
set lane_outputs [get_ports {c2* c3* flip_term* fourth* theta* soft_field*}]
set_output_delay {*}$core_clock -max [expr {$core_period - 170}] $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# Scan, half the period each way
set core_half [expr {0.5 * $core_period}]
set_input_delay {*}$core_clock -max $core_half [get_ports {scan_en scan_in}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_clock -max $core_half [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
