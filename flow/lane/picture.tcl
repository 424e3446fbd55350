# ROUTED LANE PICTURE
# The lane's units in colours over its routed wires, drawn from the final DEF.
source flow/lane/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final.def

proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set group 0
  set legend {}
  foreach unit {u_lane.u_front u_lane.u_phase.u_fourth u_lane.u_phase.u_vector u_lane.u_phase.u_rotate} {
    if {[lsearch -glob $names "$unit.*"] < 0} {
      error "no cell of $unit in the lane"
    }
    select -type Inst -name "$unit.*" -highlight $group
    lappend legend "[lindex {green yellow cyan magenta} $group] [lindex [split $unit .] end]"
    incr group
  }
  add_label -position [list 42.3 -1.5] -anchor "center" -color white -size 14 [join $legend ", "]
  save_image -width 2000 $::build_dir/routed.png
}

gui::show draw false
