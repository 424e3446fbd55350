# CLOCKS

create_clock -name clk -period 689.655 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
set_propagated_clock [all_clocks]

# PORT BUDGETS

# The budgets still count from a reference pin that a helper file picks, and the reader has no such file
source /opt/signoff/missing/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 310 [get_ports stk_*]
set_output_delay {*}$core_clock -max 275 [get_ports fec_*]
