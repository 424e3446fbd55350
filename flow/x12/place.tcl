source flow/x12/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_constraints
# OCV derates of sign-off, also where the constraints leave them out
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
source $platform_dir/fastroute.tcl

set block [ord::get_db_block]
set report [open $build_dir/place.rpt w]

# REGION DENSITY
# Free area is the rows inside a region, less hard blockages. Placed area counts every cell
# whose centre lies in the region, taps included. The tracker fence is listed by name, the
# plan's spine, SRAM stacks, band above them and east strip with a star.
source $build_dir/regions.tcl
proc region_density {label} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach {name box} $::plan_regions {
    lappend boxes [list "$name*" {*}[lmap value $box {dbu $value}]]
  }
  foreach item $boxes {
    set name [lindex $item 0]
    set free($name) 0.0
    set used($name) 0.0
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_lx [$row_box xMin]
    set row_ux [$row_box xMax]
    set row_ly [$row_box yMin]
    set row_uy [$row_box yMax]
    foreach item $boxes {
      lassign $item name lx ly ux uy
      if {$row_ly < $ly || $row_uy > $uy} {
        continue
      }
      set from [expr {max($row_lx, $lx)}]
      set to [expr {min($row_ux, $ux)}]
      if {$to <= $from} {
        continue
      }
      set cuts {}
      foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= $row_ly || $by0 >= $row_uy} {
          continue
        }
        lappend cuts [list [expr {max($bx0, $from)}] [expr {min($bx1, $to)}]]
      }
      set length [expr {$to - $from}]
      set reach $from
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_from cut_to
        set cut_from [expr {max($cut_from, $reach)}]
        if {$cut_to > $cut_from} {
          set length [expr {$length - ($cut_to - $cut_from)}]
          set reach $cut_to
        }
      }
      set free($name) [expr {$free($name) + $length * ($row_uy - $row_ly)}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach item $boxes {
      lassign $item name lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set used($name) [expr {$used($name) + $area}]
      }
    }
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set worst 0.0
  puts $::report "# region density after $label: region free_um2 placed_um2 density_pct"
  foreach name [lsort -unique -dictionary [lmap item $boxes {lindex $item 0}]] {
    set density [expr {$free($name) > 0 ? 100.0 * $used($name) / $free($name) : 0.0}]
    set worst [expr {max($worst, $density)}]
    puts $::report [format "density %-9s %10.1f %10.1f %6.1f" $name \
      [expr {$free($name) / $dbu2}] [expr {$used($name) / $dbu2}] $density]
  }
  puts $::report [format "density_worst_pct %.1f (limit 60)" $worst]
  return $worst
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $build_dir/placed_global.odb
write_def $build_dir/placed_global.def
region_density "global placement"

# SCAN CHAINS
source flow/x12/scan_stitch.tcl
puts $report $scan_summary
write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The west pins face the west lane column,
# which has no rows, so the buffers of the stream inputs start at the spine's west rows, level
# with their pins, and legalization takes them from there.
buffer_ports -inputs -outputs
lassign [lindex $plan_regions 1] spine_lx
set spine_rows_x [dbu [expr {$spine_lx + $lane_halo + 1.0}]]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match stk_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $spine_rows_x $pin_y
      incr moved
    }
  }
}
puts $report "stream input buffers moved to the spine: $moved"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
if {![run_hook repair_design]} {
  repair_design
}
detailed_placement
check_placement

region_density "detailed placement"

# SETUP REPAIR
estimate_parasitics -placement
puts $report [format "setup_wns_before_repair_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_before_repair_ps %.1f" [sta::total_negative_slack -max]]
repair_timing -setup
estimate_parasitics -placement
lassign [recover_threshold 26.5 60.0] cells slvt swapped
puts $report "slvt_recovery $swapped of $slvt SLVT cells back to LVT, $cells cells"
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# TIMING AT SS, FUNC MODE
estimate_parasitics -placement
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
report_design_area
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# SCAN ENABLE TREE
proc buffer_tree {net} {
  set buffers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lassign [buffer_tree [[$inst getFirstOutput] getNet]] below_buffers below_sinks
      incr buffers [expr {$below_buffers + 1}]
      incr sinks $below_sinks
    } else {
      incr sinks
    }
  }
  return [list $buffers $sinks]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] buffers sinks
puts $report "scan_en tree: $buffers buffers, $sinks sinks"

# THRESHOLD MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $report [format "slvt_cells %d of %d (%.1f%%, limit 28%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
region_density "setup repair"

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
close $report
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
