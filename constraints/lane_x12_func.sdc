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

# Stream data and its valid come from the top's input pins: the top's own 310 ps budget and about 90 ps of top wire
# to the lane. Inside the lane lane_data goes straight to the input register and data_valid to its clock gate.
set stream_inputs [get_ports {lane_data* data_valid}]
set_input_delay {*}$core_clock -max 400 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs

# Controls, coefficients, settings, window sums and unwrapped angles leave a top register, so the top takes its
# clock-to-output and wire, 150 ps. rst comes from the top's reset synchronizer. The logic is on the lane's side.
set register_inputs [get_ports {rst in_valid coef* ring_low* ring_high* window_sum* unwrapped*}]
set_input_delay {*}$core_clock -max 150 $register_inputs
set_input_delay {*}$core_clock -min 0 $register_inputs

# The correlations and false-lock terms leave lane registers and are summed across lanes in the tracker, so the
# lane keeps 150 ps for its clock-to-output and wire and the top takes the rest of the period.
set summed_outputs [get_ports {c2* c3* flip_term*}]
set_output_delay {*}$core_clock -max [expr {$core_period - 150}] $summed_outputs
set_output_delay {*}$core_clock -min 0 $summed_outputs

# Fourth powers, window angles and soft fields leave lane registers for top registers (the window's value, the
# unwrapper's theta and the frame buffer's write registers), with about 150 ps of top wire and setup.
set registered_outputs [get_ports {fourth* theta* soft_field*}]
set_output_delay {*}$core_clock -max 150 $registered_outputs
set_output_delay {*}$core_clock -min 0 $registered_outputs

# Scan, half the period each way
set core_half [expr {0.5 * $core_period}]
set_input_delay {*}$core_clock -max $core_half [get_ports {scan_en scan_in}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_clock -max $core_half [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
