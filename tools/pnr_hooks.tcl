# Sign-off times the layout on NLDM tables with one extraction and no crosstalk. The aim's
# defaults foretell a sign-off with crosstalk and 15% on late data where clock gates stand, so
# the flow takes its preset for tables alone, at a share of 1. The final timing reads sign-off's
# own extraction (runs/extraction.rst), so no share offsets the router's heavier one any more.
proc hook_after_constraints {} {
  set_signoff_aim -placed -share 1.0
}

proc hook_after_tracks {} {
  align_tracks
}

# With scan_en held at 0, the tool times inputs of a gate that trace back to the same registers as
# switching together, which sign-off's tables do not. On the adder chains of u_vector that added
# about 10 ps to each FAx1 carry arc and took 19.5 ps off the worst setup of clk in the view
# session, so the timing model takes the inputs one by one.
proc hook_view_timing {} {
  set_joint_inputs 0
}

# The leaves keep the libraries' pace as their aim (32.6 ps), and -max_sink_slew bounds the aim at
# 4/5 of the clock pin limit, which the tool eases only where rows lack room for buffers. A run with
# the aim raised to 48 ps lost 21 ps of setup at 625 ps.
proc hook_clock_tree {} {
  clock_tree_synthesis -buf_list $::clock_buffers -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew
}

# scan_en may be held by case analysis in the constraints; -case_ports still gives it a tree.
proc hook_repair_design {} {
  repair_design -case_ports
}

# Setup and hold on extracted wires, routed again round each change.
proc hook_repair_routed {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
}

# Exact shapes within 1 um of the edge and the interior closed, for a small abstract whose pins the
# level above can reach.
proc hook_write_abstract {} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1 $::abstract_path
}
