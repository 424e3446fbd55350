source flow/lane/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints_scan_free
lane_routing_layers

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

# THRESHOLD MIX
lassign [recover_threshold_timed 27.5 60.0 200 0.5] cells slvt swapped undone floor
puts $report [format "slvt_recovery %d of %d SLVT cells back to LVT, %d swapped back, %d cells, floor %.1f ps" \
  $swapped $slvt $undone $cells $floor]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * ($slvt - $swapped) / $cells}]]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts $report "# timing on extracted wires, after the ECO"
report_corner_slack $report

# The chain is not changed after placement, so the final chain file is the stitched one.
file copy -force $build_dir/scan_chains.txt $build_dir/final_scan_chains.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
puts $report "final_violations [count_markers $build_dir/final_drc.rpt]"
report_utilization $report final

# RESULTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
report_design_area
close $report
