source flow/x12/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints_scan_free
source $platform_dir/fastroute.tcl

set block [ord::get_db_block]
set report [open $build_dir/route.rpt w]

# Global routing that ends in overflow leaves detailed routing with more than it can mend, so
# the stage stops there, as it does on any other failure of the global router.
proc route_globally {args} {
  set congestion $::build_dir/congestion.rpt
  file delete $congestion
  if {[catch {global_route -congestion_report_file $congestion {*}$args} message]} {
    set places [expr {[file exists $congestion] ? [count_markers $congestion] : 0}]
    puts $::report "global route failed: $message, $places congested places"
    close $::report
    error "global routing failed ($message, $places congested places in $congestion); detailed routing is not run"
  }
}

# M6 and M7 over the lane columns and the SRAM stacks, as guide length against track length.
# The power grid's straps come on top.
proc upper_layer_usage {} {
  set block [ord::get_db_block]
  set areas {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::lane_master} {
      regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane
      set area [expr {$lane % 2 ? "east_lanes" : "west_lanes"}]
    } elseif {$master eq $::sram_master} {
      set area sram_stacks
    } else {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $areas $area]} {
      dict set areas $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $areas $area] lx ly ux uy
    dict set areas $area [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict for {area box} $areas {
      lassign $box lx ly ux uy
      if {$horizontal} {
        set tracks [expr {double($uy - $ly) / $pitch * ($ux - $lx)}]
      } else {
        set tracks [expr {double($ux - $lx) / $pitch * ($uy - $ly)}]
      }
      set used 0.0
      foreach net [$block getNets] {
        foreach guide [$net getGuides] {
          if {[[$guide getLayer] getName] ne $layer_name} {
            continue
          }
          set guide_box [$guide getBox]
          if {$horizontal} {
            set from [expr {max([$guide_box xMin], $lx)}]
            set to [expr {min([$guide_box xMax], $ux)}]
            set inside [expr {[$guide_box yMax] > $ly && [$guide_box yMin] < $uy}]
          } else {
            set from [expr {max([$guide_box yMin], $ly)}]
            set to [expr {min([$guide_box yMax], $uy)}]
            set inside [expr {[$guide_box xMax] > $lx && [$guide_box xMin] < $ux}]
          }
          if {$inside && $to > $from} {
            set used [expr {$used + $to - $from}]
          }
        }
      }
      puts $::report [format "%s_usage_pct %s %.1f (%.0f um of guides on %.0f um of tracks)" $layer_name $area \
        [expr {100.0 * $used / $tracks}] [microns $used] [microns $tracks]]
    }
  }
}

# GLOBAL ROUTE
route_globally
puts $report "global_route_overflow 0"
estimate_parasitics -global_routing
puts $report "# timing at global route, before repair"
report_corner_slack $report

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
if {![run_hook repair_design]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally -end_incremental
check_placement

estimate_parasitics -global_routing
puts $report "# timing at global route, after repair"
report_corner_slack $report
upper_layer_usage

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so nothing is found on ASAP7. The
# check stays for a platform that has them.
set antenna_violations [check_antennas -report_file $build_dir/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 20
}
puts $report "antenna_violations $antenna_violations"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts $report "router_violations [count_markers $build_dir/route_drc.rpt]"

# RESULT
# The routed database before any repair on extracted wires; flow/eco.tcl takes it from here.
write_db $build_dir/route.odb

# TIMING ON EXTRACTED WIRES, BEFORE THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
puts $report "# timing on extracted wires, before the ECO"
report_corner_slack $report
close $report
