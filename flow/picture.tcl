source flow/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
array set stage_def {placed placed.def routed final.def eco final.def}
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
  if {$::stage ne "eco"} {
    save_image -width 2000 $::build_dir/$::stage.png
    return
  }

  # The cells of an ECO, named *frames*, highlighted in a window round them.
  set box ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *frames* [$inst getName]]} {
      set inst_box [$inst getBBox]
      if {$box eq ""} {
        set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$inst_box xMin])}] [expr {min($y0, [$inst_box yMin])}] \
        [expr {max($x1, [$inst_box xMax])}] [expr {max($y1, [$inst_box yMax])}]]
    }
  }
  if {$box eq ""} {
    error "no cell named *frames* in the design"
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  select -type Inst -name *frames* -highlight 0
  lassign $box x0 y0 x1 y1
  set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  save_image -area [list [microns [expr {$x0 - $margin}]] [microns [expr {$y0 - $margin}]] \
    [microns [expr {$x1 + $margin}]] [microns [expr {$y1 + $margin}]]] -width 900 $::build_dir/eco.png
}
gui::show draw_placement false
