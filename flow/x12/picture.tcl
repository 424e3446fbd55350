source flow/x12/settings.tcl
set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
array set stage_def {placed placed.def routed final.def paths final.def}
if {$stage eq "paths"} {
  foreach lib [corner_lib_files [dict get $corners slow]] {
    read_liberty $lib
  }
}
read_def $build_dir/$stage_def($stage)

# WORST SETUP PATHS
# The top's 20 worst setup endpoints at SS in the functional mode, on the final extraction, the
# lanes' slow Liberty views and the tree's clocks. The constraints are read alone, without the
# flow's hook after them, so the slacks can differ from the final timing stage's by a few ps. Each path
# is drawn in the colour of its class: top to top, into a lane, out of a lane.
if {$stage eq "paths"} {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 0
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set path_count 20
  set worst_paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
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
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set class top
    if {[string match {g_lane\[*} $endpoint]} {
      set class into_lane
    } elseif {[string match {g_lane\[*} $startpoint]} {
      set class out_of_lane
    }
    lappend worst_paths [list [expr {[llength $worst_paths] + 1}] [get_property $path_end slack] $class \
      $startpoint $endpoint $insts $nets]
    if {[llength $worst_paths] == $path_count} {
      break
    }
  }
  if {![llength $worst_paths]} {
    error "no setup path in the design"
  }
  set report [open $build_dir/paths.txt w]
  puts $report "# rank slack_ps class cells startpoint endpoint, setup at SS in func on the final extraction"
  foreach path $worst_paths {
    lassign $path rank slack class start end insts
    puts $report [format "%d %.1f %s %d %s %s" $rank $slack $class [llength $insts] $start $end]
  }
  close $report
}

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
  if {$::stage eq "placed"} {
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
  if {$::stage eq "paths"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    set groups {top 4 into_lane 1 out_of_lane 2}
    foreach path $::worst_paths {
      lassign $path rank slack class start end insts nets
      foreach inst $insts {
        if {[[[$block findInst $inst] getMaster] getName] ne $::lane_master} {
          gui::highlight_inst $inst [dict get $groups $class]
        }
      }
      foreach net $nets {
        gui::highlight_net $net [dict get $groups $class]
      }
      set inst [$block findInst [lindex $insts end]]
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] eq $::lane_master} {
        set x [microns [$box xMax]]
      } else {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x [expr {$y + 2.0 * ($rank % 4)}]] -anchor "center" -color white -size 14 $rank
    }
    add_label -position [list 150 -4] -anchor "center" -color white -size 16 \
      "worst 20 setup paths at SS: red top to top, yellow into a lane, cyan out of a lane"
  }
  save_image -width 2000 $::build_dir/$::stage.png
}

gui::show draw false
