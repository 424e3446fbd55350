source flow/lane/settings.tcl
source flow/lane/abstract.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/floorplan.odb

# Before placement only pins, straps and rails have shapes, so every layer that holds one is closed
# over the whole outline. The layers from M1 to M5 all do.
set views_dir $build_dir/floorplan_views
file mkdir $views_dir
set lef_path $views_dir/svr_lane_x12.lef
write_abstract_lef -bloat_occupied_layers $lef_path
lassign [clean_lane_abstract $lef_path] cut signal_shapes supply_shapes
puts "abstract: $cut obstructions cut round $signal_shapes signal pin shapes and $supply_shapes supply pin shapes"
