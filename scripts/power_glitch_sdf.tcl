# LIBRARIES AND LAYOUT
# Sign-off computes power at TT, so the delays of the timed run come from the same corner.
set kit_dir $::env(FLOW_KIT)
set out_dir $::env(GLITCH_OUT)
foreach vt {LVT SLVT} {
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}
read_liberty $kit_dir/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(GLITCH_NETLIST)
link_design santolina_svr
read_spef $::env(GLITCH_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
source $::env(GLITCH_SDC)
set_propagated_clock [all_clocks]

# DELAYS
write_sdf -digits 3 -no_timestamp -no_version $out_dir/final_tt.sdf

# PORT TIMING
# The bench drives its inputs on the clock port's edge. The harness holds them back by the mean
# clock arrival, where the SDC's input budgets start, or the first registers would take them a cycle early.
set channel [open $out_dir/port_delays.txt w]
foreach clock {clk reg_clk} {
  puts $channel "$clock [format %.1f [mean_clock_arrival $clock]]"
}
set path [lindex [find_timing_paths -to [get_ports fec_*] -path_delay max] 0]
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts $channel "fec_required [format %.1f [expr {$arrival + [get_property $path slack]}]]"
close $channel
report_checks -path_delay min -through [all_inputs] -group_path_count 3 -format end
report_checks -path_delay max -to [get_ports {fec_* reg_ack reg_err reg_rdata*}] -group_path_count 3 -format end
report_clock_min_period
