source flow/lane/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints_scan_free
lane_routing_layers

set block [ord::get_db_block]
set report [open $build_dir/route.rpt w]

# Global routing that ends in overflow leaves detailed routing with more than it can mend, so the stage
# stops there.
proc route_globally {args} {
  set congestion $::build_dir/congestion.rpt
  file delete $congestion
  if {[catch {global_route -congestion_report_file $congestion {*}$args} message]} {
    set places [expr {[file exists $congestion] ? [count_markers $congestion] : 0}]
    puts $::report "global route failed: $message, $places congested places"
    close $::report
    error "global routing failed ($message, $places congested places in $congestion); detailed routing is not run"
  }
}

# GLOBAL ROUTE
route_globally
puts $report "global_route_overflow 0"
estimate_parasitics -global_routing
puts $report "# timing at global route, before repair"
report_corner_slack $report

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
if {![run_hook repair_design]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally -end_incremental
check_placement

estimate_parasitics -global_routing
puts $report "# timing at global route, after repair"
report_corner_slack $report
report_utilization $report global_route

# ANTENNAS
# The kit's LEF has no antenna rules, so nothing is found on ASAP7.
set antenna_violations [check_antennas -report_file $build_dir/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 20
}
puts $report "antenna_violations $antenna_violations"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
puts $report "router_violations [count_markers $build_dir/route_drc.rpt]"
write_db $build_dir/route.odb

# TIMING ON EXTRACTED WIRES, BEFORE THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
puts $report "# timing on extracted wires, before the ECO"
report_corner_slack $report
close $report
