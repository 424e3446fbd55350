# FINAL TIMING OF ONE CORNER
# One corner a session, as sign-off times them, so that the reference register of the port budgets is
# picked at this corner.
source flow/lane/settings.tcl
set_thread_count $thread_count

set corner $::env(FINAL_CORNER)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corners $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints_scan_free

set report [open $build_dir/final_timing_$corner.rpt w]
foreach {check side} {setup max hold min} {
  puts $report [format "%s_wns_ps %s %.1f" $check $corner [sta::worst_slack -$side]]
  puts $report [format "%s_tns_ps %s %.1f" $check $corner [sta::total_negative_slack -$side]]
}
puts $report [format "mean_clock_arrival_ps %s %.1f" $corner [mean_clock_arrival clk]]

# ENDPOINTS FOR CORRELATION
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set count 1000
set out [open $build_dir/final_${check}_$corner.txt w]
puts $out "# endpoint slack_ps, $check at $corner, worst $count endpoints"
foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $out

# PORT GROUPS
# The worst setup slack from and to each group of ports, against its budget
foreach {direction group} {-from lane_data* -from data_valid -from in_valid -from coef* -from ring_* -from rst
    -from window_sum* -from unwrapped* -to c2* -to c3* -to flip_term* -to fourth* -to theta* -to soft_field*} {
  set path_end [lindex [find_timing_paths $direction [get_ports $group] -path_delay $side -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $report [format "port_%s_ps %s %s none" $check $corner $group]
    continue
  }
  puts $report [format "port_%s_ps %s %s %.1f %s" $check $corner $group [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
close $report
