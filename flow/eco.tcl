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

# THRESHOLD MIX
# Repair after routing swaps cells to SLVT, which took a layout closed at 625 ps from 22.7% at
# placement to 28.4% against the limit of 28%. Cells with 60 ps of setup slack or more go back to
# LVT in timed batches until 27.5% remain, each batch allowed 0.5 ps off the worst slack. A twin
# keeps the footprint, pins and wires.
lassign [recover_threshold_timed 27.5 60.0 200 0.5] cells slvt swapped undone floor
puts $report [format "slvt_recovery %d of %d SLVT cells back to LVT, %d swapped back, %d cells, floor %.1f ps" \
  $swapped $slvt $undone $cells $floor]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * ($slvt - $swapped) / $cells}]]
report_corner_slack $report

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
