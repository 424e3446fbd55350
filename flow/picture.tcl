source flow/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
array set stage_def {placed placed.def routed final.def spares final.def clock final.def paths final.def}
if {$stage eq "paths"} {
  foreach lib [corner_lib_files [dict get $corners slow]] {
    read_liberty $lib
  }
}
read_def $build_dir/$stage_def($stage)

# WORST SETUP PATHS
# Timed as sign-off times the slow corner, on the final extraction with the tree's clocks propagated
if {$stage eq "paths"} {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The count applies to each path group in turn, so the ends of all groups are sorted again and an
  # endpoint reached in two groups is kept once, at its worse slack.
  set path_count 20
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    lappend path_ends [list [get_property $path_end slack] $path_end]
  }
  set worst_paths {}
  set endpoints {}
  foreach entry [lsort -real -index 0 $path_ends] {
    lassign $entry slack path_end
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$endpoint in $endpoints} {
      continue
    }
    lappend endpoints $endpoint

    # Cells and nets of the path
    set insts {}
    set nets {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {$inst ni $insts} {
        lappend insts $inst
      }
      if {[$pin net] ne "NULL"} {
        set net [[sta::sta_to_db_net [$pin net]] getName]
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    if {![llength $insts]} {
      error "no cell on the path to $endpoint"
    }

    # Box round the cells, and the capture cell's centre for the rank number
    set xs {}
    set ys {}
    foreach inst $insts {
      set box [[[ord::get_db_block] findInst $inst] getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
      lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
    set capture [lindex $insts end]
    set end_pin [get_property $path_end endpoint]
    if {![$end_pin is_top_level_port]} {
      set capture [[sta::sta_to_db_inst [$end_pin instance]] getName]
    }
    set box [[[ord::get_db_block] findInst $capture] getBBox]
    set tip [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Unit below the lane, such as u_phase.u_vector
    set unit top
    regexp {^(?:g_lane\[\d+\]\.u_lane\.)?((?:u_\w+\.)*u_\w+)\.} $endpoint -> unit

    lappend worst_paths [dict create rank [expr {[llength $worst_paths] + 1}] slack $slack \
      startpoint [get_full_name [get_property $path_end startpoint]] endpoint $endpoint \
      insts $insts nets $nets tip $tip box_length $box_length unit $unit region [cell_group $endpoint]]
    if {[llength $worst_paths] == $path_count} {
      break
    }
  }
  if {![llength $worst_paths]} {
    error "no setup path in the design"
  }

  set report [open $build_dir/paths.txt w]
  puts $report "# rank slack_ps cells box_um region unit startpoint endpoint"
  puts $report "# box_um is the width plus the height of the box round the path's cells"
  foreach path $worst_paths {
    puts $report [format "%d %.1f %d %.1f %s %s %s %s" [dict get $path rank] [dict get $path slack] \
      [llength [dict get $path insts]] [dict get $path box_length] [dict get $path region] \
      [dict get $path unit] [dict get $path startpoint] [dict get $path endpoint]]
  }
  close $report
}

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
  if {$::stage eq "paths"} {
    draw_paths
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

# The worst paths in the colour of their unit, over the regions with the cells hidden
proc draw_paths {} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Highlight groups by unit, bright colours first. The legend repeats the GUI's colour of each group.
  set colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}
  set free_groups {4 1 2 0 3 7 5 6}
  set unit_groups {}
  foreach path $::worst_paths {
    set unit [dict get $path unit]
    if {![dict exists $unit_groups $unit]} {
      dict set unit_groups $unit [lindex $free_groups [expr {[dict size $unit_groups] % 8}]]
    }
    set group [dict get $unit_groups $unit]
    foreach inst [dict get $path insts] {
      gui::highlight_inst $inst $group
    }
    foreach net [dict get $path nets] {
      gui::highlight_net $net $group
    }
  }

  # Region names, left of the core beside the boxes that reach its edge, or else in the largest box
  set block [ord::get_db_block]
  set core_left [microns [[$block getCoreArea] xMin]]
  foreach region [$block getRegions] {
    set edge_ys {}
    set largest ""
    set largest_area 0
    foreach box [$region getBoundaries] {
      if {[microns [$box xMin]] <= $core_left} {
        lappend edge_ys [microns [$box yMin]] [microns [$box yMax]]
      }
      set area [expr {double([$box getDX]) * [$box getDY]}]
      if {$area > $largest_area} {
        set largest $box
        set largest_area $area
      }
    }
    if {[llength $edge_ys]} {
      set y [expr {([tcl::mathfunc::min {*}$edge_ys] + [tcl::mathfunc::max {*}$edge_ys]) / 2}]
      add_label -position [list -1 $y] -anchor "right center" -color "#c0c0c0" -size 24 [$region getName]
    } elseif {$largest ne ""} {
      set x [microns [expr {([$largest xMin] + [$largest xMax]) / 2}]]
      set y [microns [expr {([$largest yMin] + [$largest yMax]) / 2}]]
      add_label -position [list $x $y] -anchor "center" -color "#c0c0c0" -size 24 [$region getName]
    }
  }

  # Rank numbers at the capture cells. Ends within 6 um of each other share one label.
  set tags {}
  foreach path $::worst_paths {
    lassign [dict get $path tip] x y
    set merged 0
    for {set index 0} {$index < [llength $tags]} {incr index} {
      lassign [lindex $tags $index] tag_x tag_y text
      if {hypot($x - $tag_x, $y - $tag_y) < 6.0} {
        lset tags $index 2 "$text,[dict get $path rank]"
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend tags [list $x $y [dict get $path rank]]
    }
  }
  foreach tag $tags {
    lassign $tag x y text
    add_label -position [list [expr {$x + 1.0}] $y] -anchor "left center" -color white -size 24 $text
  }

  # Title above the die and the units' colours below it, spaced by an estimate of 20 pixels a character
  set die [$block getDieArea]
  set top [microns [$die yMax]]
  set area [list -14 -12 [expr {[microns [$die xMax]] + 2}] [expr {$top + 10}]]
  set worst [lindex $::worst_paths 0]
  set title [format "%d worst setup paths at the slow corner, clk at %.0f ps, worst slack %.1f ps" \
    [llength $::worst_paths] [get_property [get_clocks clk] period] [dict get $worst slack]]
  add_label -position [list 0 [expr {$top + 5}]] -anchor "left center" -color white -size 24 $title
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / 2000.0}]
  set x 0
  dict for {unit group} $unit_groups {
    add_label -position [list $x -6] -anchor "left center" -color [dict get $colours $group] -size 24 $unit
    set x [expr {$x + (20 * [string length $unit] + 40) * $microns_per_pixel}]
  }

  save_image -width 2000 -area $area $::build_dir/paths.png
}

gui::show draw_placement false
