# ECO ON THE ROUTED DATABASE
# Reads the routed database, repairs setup, hold and limits on extracted wires, routes each
# change, fills, checks and writes the final database, DEF, netlist and parasitics. The last
# violations are fixed here, in rounds that the repair undoes where they lose.
source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints_scan_free
source $platform_dir/fastroute.tcl

set report [open $build_dir/eco.rpt w]

# REPAIR ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts $report "# timing on extracted wires, before the ECO"
report_corner_slack $report
if {[run_hook repair_routed]} {
  puts $report "repaired on extracted wires and routed again"
} else {
  puts $report "no repair on extracted wires: no hook for it"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
puts $report "final_violations [count_markers $build_dir/final_drc.rpt]"

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts $report "# timing on extracted wires, after the ECO"
report_corner_slack $report
report_design_area

# ENDPOINTS FOR CORRELATION
# The worst setup endpoints at the slow corner and hold endpoints at the fast one, each with its
# worst slack, for scripts/compare_slack.py against sign-off's own figures.
proc write_endpoints {path side corner count} {
  set out [open $path w]
  puts $out "# endpoint slack_ps, $side at $corner, worst $count endpoints"
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $out
}
write_endpoints $build_dir/final_setup_slow.txt max slow 1000
write_endpoints $build_dir/final_hold_fast.txt min fast 1000

foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
close $report
