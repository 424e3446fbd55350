source flow/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/placed.def

# Supply straps hide the cells, so only cells, macros and pins are drawn.
proc draw_placement {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2000 $::build_dir/placed.png
}
gui::show draw_placement false
