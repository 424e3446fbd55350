# FINAL TIMING OF ONE CORNER
# One corner a session, as sign-off times them. With both corners loaded, the helper's reference
# register for the port budgets is picked once for all corners, and the fast corner's scan input
# budgets then count from a register picked at the slow one.
source flow/x12/settings.tcl
set_thread_count $thread_count

set corner $::env(FINAL_CORNER)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corners $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The SPEF goes in ahead of the constraints, so the reference register is picked on these wires.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints_scan_free

set report [open $build_dir/final_timing_$corner.rpt w]
foreach {check side} {setup max hold min} {
  puts $report [format "%s_wns_ps %s %.1f" $check $corner [sta::worst_slack -$side]]
  puts $report [format "%s_tns_ps %s %.1f" $check $corner [sta::total_negative_slack -$side]]
}

# ENDPOINTS FOR CORRELATION
# Setup at the slow corner and hold at the fast one, the worst 1,000 endpoints with their worst
# slack each, for scripts/compare_slack.py against sign-off's own figures.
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

# SCAN INPUTS
# Hold from each chain head's port at this corner, whose budget counts from the reference register
# picked in this session.
foreach port [lsort -dictionary [lmap object [get_ports scan_in*] {get_full_name $object}]] {
  set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no hold path from $port"
  }
  puts $report [format "scan_in_hold_ps %s %s %.1f %s" $corner $port [expr {[get_property $path_end slack]}] \
    [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
close $report
