# CLOCKS

# The functional core period of the speed grade, for the bounds of the crossings below, comes from
# CORE_PERIOD_PS: 689.655 ps at 1.45 GHz and 625 ps at 1.6 GHz.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: 689.655 for the 1.45 GHz grade, 625 for the 1.6 GHz grade"
}
set core_period $::env(CORE_PERIOD_PS)
set core_period_bound [expr {floor($core_period)}]
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# DERATES

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its delays take 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# MODE

# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 4 [get_ports fec_*]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the registers (a reference pin once the tree is built)
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Stream input and FEC output on clk, half the period
set_input_delay {*}$core_clock -max 5000 [get_ports stk_*]
set_input_delay {*}$core_clock -min 0 [get_ports stk_*]
set_output_delay {*}$core_clock -max 5000 [get_ports fec_*]
set_output_delay {*}$core_clock -min 0 [get_ports fec_*]

# Register port on reg_clk, half the period each way
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan, half the period of each chain's clock (chains 0 to 14 on clk, 15 on reg_clk)
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 5000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# Resets, half the period of their synchronizer's clock. These count from the clock's edge, because their bound
# below ignores clock latency and a reference pin would add the tree's latency back.
set_input_delay -clock clk -max 5000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 5000 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]

# RESETS

# rst_n and reg_rst_n are asynchronous and reach only their synchronizers, u_core_reset and u_reg_reset. Each is
# bounded to one period of its synchronizer's clock, input budget included, without clock latency.
# Core reset, one clk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Register-port reset, one reg_clk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
# No hold check, because each synchronizer samples its reset at any time
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS

# clk and reg_clk stay asynchronous in shift. Every path between them ends in an svr_sync2 first stage or in a
# register that takes data held stable under a synchronized request level. Each keeps the functional bound of one
# core period (689 ps at 1.45 GHz, 625 ps at 1.6 GHz) without clock latency, and hold is not checked across.
# Holding register and the levels req and status_req into clk
set_max_delay -ignore_clock_latency $core_period_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# Status snapshots and the levels ack, status_ack and need_settings into reg_clk
set_max_delay -ignore_clock_latency $core_period_bound -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold across, because the handshake holds the data for several cycles of either clock
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same for the way back
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
