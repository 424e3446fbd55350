source flow/lane/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/placed.odb
read_constraints_scan_free
lane_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set report [open $build_dir/cts.rpt w]

# TREE
# clk enters at mid-height of the west edge, and the tree is built from the pin with the main line's
# buffers, skew bound and leaf slew.
if {![run_hook clock_tree]} {
  clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
}
report_cts -out_file $build_dir/cts_tree.rpt

# A sink left on the port would have no tree, which sign-off refuses.
set net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$net getITerms] {
  if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct} {
  insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$net getName] -buffer_name clk_root -net_name clk_root
  puts $report "clk: $direct sinks on the port, root buffer inserted"
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints_scan_free
set_wire_rc -clock -layer $clock_wire_layer

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
report_corner_slack $report
report_utilization $report cts
puts $report [format "mean_clock_arrival_ps slow %.1f fast %.1f" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_design_area
foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}

close $report
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
