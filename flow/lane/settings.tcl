source flow/settings.tcl

# DESIGN
set design svr_lane_x12
set thread_count 6
if {[info exists ::env(LANE_THREADS)]} {
  set thread_count $::env(LANE_THREADS)
}
set lef_files [list \
  $platform_dir/tech.lef \
  $platform_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# OUTLINE
# One lane a row band of the top, 114 rows, with the die as the core so that lanes abut north to south.
set die_width 84.672
set die_height 30.780

# PINS
# Every signal pin on the west edge, which faces the top's spine in R0
set pin_layer M4
set pin_pitch 0.096                     ;# two M4 tracks
set track_offset 0.012
set track_pitch 0.048

# LAYERS
# M6 and M7 carry the top's grid and buses over the lane.
set top_routing_layer M5
set abstract_layers {M1 M2 M3 M4 M5}

# ROUTING LAYERS
# The platform's settings, held to M2 to M5
proc lane_routing_layers {} {
  source $::platform_dir/fastroute.tcl
  set_global_routing_layer_adjustment M2-$::top_routing_layer 0.25
  set_routing_layers -clock M4-$::top_routing_layer
  set_routing_layers -signal M2-$::top_routing_layer
}

# Cell area over the outline, taps in and fillers out
proc report_utilization {report label} {
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr cells
  }
  puts $report [format "utilization_%s_pct %.1f (%d cells with taps, no fillers, %.1f um2)" $label \
    [expr {100.0 * $area / ($::die_width * $::die_height)}] $cells $area]
}
