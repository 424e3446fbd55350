# CLOCK

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE

# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# PORT BUDGETS

# Every port at half the shift period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max 5000 $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
