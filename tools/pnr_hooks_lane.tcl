# The hooks of the main line, with routing held to the lane's layers M2 to M5.
source tools/pnr_hooks.tcl

proc hook_repair_routed {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::top_routing_layer]
}
