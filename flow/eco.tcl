# ECO ON THE ROUTED DATABASE
# Reads the routed database, repairs setup, hold and limits on extracted wires, routes each
# change, fills, checks and writes the final database, DEF and netlist. The last violations are
# fixed here, in rounds that the repair undoes where they lose.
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
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# The final parasitics, timing and endpoints come from the final DEF in stages of their own
# (flow/extraction.tcl, flow/final_timing.tcl).
report_design_area
close $report
