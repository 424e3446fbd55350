source flow/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final.def

# The region of the change, its used spares and the nets it routed, over the placed cells
proc draw_change {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set used [split [string trim [read [open $::env(ECO_EDIT_DIR)/spares_used.txt r]]] "\n"]
  set nets [split [string trim [read [open $::env(ECO_EDIT_DIR)/route_nets.txt r]]] "\n"]
  if {![llength $used] || ![llength $nets]} {
    error "no used spare or routed net listed"
  }
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    if {![string match spare_g*_low* $name]} {
      select -type Net -name $name -highlight 1
    }
  }
  gui::zoom_to 78 92 160 148
  save_image -area {78 92 160 148} -width 2000 $::build_dir/eco.png
}
gui::show draw_change false
