source flow/settings.tcl

# DESIGN
set design santolina_svr_x12
set top_lanes 12

# LANE VIEWS
# The lane's abstract, timing views and layout come from its own build, or from wherever the
# variables point while that build is not at hand.
proc lane_view {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set: the lane's views are taken from the lane build (flow/lane_x12.mk)"
  }
  if {![file readable $::env($name)]} {
    error "$name names $::env($name), which cannot be read"
  }
  return $::env($name)
}
set lane_master svr_lane_x12
set lane_lef [lane_view X12_LANE_LEF]
lappend lef_files $lane_lef

# The lane is timed by its own Liberty at each corner, the SRAM by its one typical view.
proc corner_lib_files {process} {
  set dir $::kit_dir/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  lappend files $dir/fakeram7_256x32.lib
  lappend files [lane_view [dict get {SS X12_LANE_LIB_SLOW FF X12_LANE_LIB_FAST} $process]]
  return $files
}
set lib_files [corner_lib_files SS]

# FLOORPLAN
# Die and core of the plan: 302.400 x 189.000 um at 1.6 to 1, 684 rows of core.
set frozen_die_width 302.400
set frozen_die_height 189.000
set lane_halo 2.16                      ;# open strip between a lane's pin edge and the spine's rows
set spine_fill 0.52                     ;# spine cells over the spine's free area, before the tree
set band_gap 0.864                      ;# east lanes' edge to the first SRAM column
set region_fill 0.55                    ;# cells over the rows of each stage region, before repair
# Tracker core fence as shares of the spine's rows across and of the core's height (0 sizes it at
# region_fill about mid-height), and the per-lane register families held beside their lane's pins.
# A core at mid-height with group slices and lane strips left the middle bands no free rows for the
# window's cross-lane sums and the clock tree, and ended 100 ps short after routing, so the core
# fence keeps the spine's full height (every group joins it) and no strip is drawn.
set core_fence {0.6 1.0}
set strip_families {}
set frame_region 1                      ;# frame tracker fenced at the foot of the spine

# REPAIR
# Percent of cell area that 1% of the period is worth to the repairs. The specification fixes
# the top's outline with its cells at 56% of the core, so cell area counts for little here,
# and at the layout tool's default of 1.2 its repairs stop short with room left in the core.
set repair_area_price 10

# POWER
# The slice's bump map, a chessboard of VDD and VSS over the die (flow/bumps.tcl): 8 by 5 sites
# 37.8 um apart both ways, 20 a rail, under the plan's one a rail per 2,500 um2 (22 on this die).
# Each rail's nearest bump of the other rail is 37.8 um away, and its own 53.5 um.
set bump_columns 8
set bump_rows 5

# SCAN
# Chains 0 to 11 run through one lane each, then through a short top segment beside it.
set lane_chains 12
set chain_balance_pct 5

# SPARES
# The main line's group and rule, with the regions of this floorplan
proc read_spare_plan {} [string map {flow/spares.txt flow/x12/spares.txt} [info body read_spare_plan]]

# GROUPS
# Cells by the instance path that synthesis keeps. The spine holds tracker, window and unwrap,
# the SRAM band the frame buffer, and the band above the stacks the rest of the output side.
proc cell_group {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern group} {
    u_tracker.* tracker
    u_window.*  spine
    u_unwrap.*  spine
    u_fbuf.*    sram
    u_out.*     output
    u_frame.*   output
    u_regs.*    registers
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}
