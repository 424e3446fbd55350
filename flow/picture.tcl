source flow/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
array set stage_def {placed placed.def routed final.def spares final.def clock final.def}
read_def $build_dir/$stage_def($stage)

# Supply straps hide the cells, so only cells, macros and pins are drawn.
proc draw_placement {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  # A routed picture shows the signal wires, a placed one the cells alone.
  set routed [expr {$::stage eq "routed"}]
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Nets/*" visible $routed
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::stage eq "clock"} {
    # Clock wires alone, with the tree's buffers and the clock gates highlighted and the SRAMs drawn
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    select -type Inst -name clkbuf* -highlight 0
    select -type Inst -name clk_trunk* -highlight 0
    select -type Inst -name *gate*.u_cell -highlight 1
    save_image -width 2000 $::build_dir/clock.png
    return
  }
  if {$::stage ne "spares"} {
    save_image -width 2000 $::build_dir/$::stage.png
    return
  }

  # Spare groups highlighted over the placed cells
  if {![llength [get_cells spare_*]]} {
    error "no spare cell in the design"
  }
  select -type Inst -name spare_* -highlight 0
  save_image -width 2000 $::build_dir/spares.png
}
gui::show draw_placement false
