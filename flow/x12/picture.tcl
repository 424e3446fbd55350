source flow/x12/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
array set stage_def {placed placed.def routed final.def}
read_def $build_dir/$stage_def($stage)

# The units of the spine and the SRAM band in colours, the lanes and SRAMs as outlines, and the
# wires once routed.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  set routed [expr {$::stage eq "routed"}]
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Nets/*" visible $routed
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  if {!$routed} {
    set group 0
    foreach unit {u_tracker u_window u_unwrap u_fbuf u_out u_frame u_regs} {
      select -type Inst -name "$unit.*" -highlight $group
      incr group
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane
      add_label -position [list $x $y] -anchor "center" -color white -size 24 "lane $lane"
    }
  }
  save_image -width 2000 $::build_dir/$::stage.png
}

gui::show draw false
