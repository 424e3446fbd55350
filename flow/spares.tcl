# SPARE CELLS
# Groups of the plan in flow/spares.txt, placed fixed before global placement on a diamond lattice
# of 0.9 of the plan's radius, then wherever a row position is still out of reach or a region
# holds too few. Inputs are tied within the group, so a metal change can free them, and outputs
# stay open. Spare flops hang on clk, so the tree builder balances them with the rest.
set block [ord::get_db_block]
set db [ord::get_db]

# PLAN
lassign [read_spare_plan] spare_roles spare_radius spare_region_minimum

# GROUP SHAPE
# Two rows, the cells in plan order, split where the lower row reaches half the width.
set spare_cells {}
set total_width 0
foreach {role master_name count} $spare_roles {
  for {set k 0} {$k < $count} {incr k} {
    set width [[$db findMaster $master_name] getWidth]
    lappend spare_cells [list $role$k $master_name $width]
    incr total_width $width
  }
}
set lower_width 0
set upper_width 0
set shape {}
foreach cell $spare_cells {
  if {$lower_width < $total_width / 2} {
    lappend shape [list {*}$cell 0 $lower_width]
    incr lower_width [lindex $cell 2]
  } else {
    lappend shape [list {*}$cell 1 $upper_width]
    incr upper_width [lindex $cell 2]
  }
}
set group_width [expr {max($lower_width, $upper_width)}]

# FREE ROW SPANS
# Rows by height, segments at one height together, each with its free spans after taps, macros
# and hard blockages.
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [[$block getCoreArea] xMin]
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [list [$box yMin] [$box yMax] [$row getOrient]] [list [$box xMin] [$box xMax]]
}
set row_list {}
set row_segments {}
foreach level [lsort -integer -index 0 [dict keys $levels]] {
  lassign $level ly uy orient
  set segments [lsort -integer -index 0 [dict get $levels $level]]
  lappend row_list [list $ly $uy [lindex $segments 0 0] [lindex $segments end 1] $orient]
  lappend row_segments $segments
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set large_obstacles {}
foreach box $obstacles {
  if {[lindex $box 2] - [lindex $box 0] > $group_width} {
    lappend large_obstacles $box
  }
}

proc spans_less {spans from to} {
  set kept {}
  foreach span $spans {
    lassign $span lx ux
    if {$to <= $lx || $from >= $ux} {
      lappend kept $span
      continue
    }
    if {$from > $lx} {
      lappend kept [list $lx $from]
    }
    if {$to < $ux} {
      lappend kept [list $to $ux]
    }
  }
  return $kept
}

set row_free {}
foreach row $row_list segments $row_segments {
  lassign $row ly uy
  set spans $segments
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $ly && $by0 < $uy} {
      set spans [spans_less $spans $bx0 $bx1]
    }
  }
  lappend row_free $spans
}

# SPOTS
# The free spot nearest a point for a group's lower-left corner, on two rows that abut, as
# {cost row x}, optionally kept inside a box. Starts stay on the site grid of the row.
proc feasible_starts {spans width origin} {
  set starts {}
  foreach span $spans {
    lassign $span lx ux
    set first [expr {$origin + int(ceil(double($lx - $origin) / $::site_step)) * $::site_step}]
    set last [expr {$ux - $width}]
    if {$last >= $first} {
      lappend starts [list $first $last]
    }
  }
  return $starts
}

proc find_spot {x y {box {}}} {
  set best {}
  set rows [llength $::row_list]
  for {set i 0} {$i < $rows - 1} {incr i} {
    lassign [lindex $::row_list $i] ly uy lx
    lassign [lindex $::row_list [expr {$i + 1}]] ly1
    if {$ly1 != $uy} {
      continue
    }
    set centre_y [expr {$uy}]
    set dy [expr {abs($centre_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    if {[llength $box]} {
      lassign $box bx0 by0 bx1 by1
      if {$ly < $by0 || $centre_y + ($uy - $ly) > $by1} {
        continue
      }
    }
    set lower [feasible_starts [lindex $::row_free $i] $::lower_width $::site_origin]
    set upper [feasible_starts [lindex $::row_free [expr {$i + 1}]] $::upper_width $::site_origin]
    set want [expr {$x - $::group_width / 2}]
    foreach a $lower {
      foreach b $upper {
        set from [expr {max([lindex $a 0], [lindex $b 0])}]
        set to [expr {min([lindex $a 1], [lindex $b 1])}]
        if {[llength $box]} {
          set from [expr {max($from, $bx0)}]
          set to [expr {min($to, $bx1 - $::group_width)}]
        }
        if {$to < $from} {
          continue
        }
        set start [expr {min(max($want, $from), $to)}]
        set start [expr {$from + (($start - $from) / $::site_step) * $::site_step}]
        set cost [expr {$dy + abs($start - $want)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $i $start]
        }
      }
    }
  }
  return $best
}

# GROUPS
set group_centres {}
set group_count 0
set tie_lo_pins {}
set clock_net [[$block findBTerm clk] getNet]

proc place_group {spot} {
  lassign $spot cost row start
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "spare_g%03d" $::group_count]
  incr ::group_count
  set made {}
  foreach cell $::shape {
    lassign $cell label master_name width level offset
    lassign [lindex $::row_list [expr {$row + $level}]] ly uy lx ux orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$label]
    $inst setOrient $orient
    $inst setLocation [expr {$start + $offset}] $ly
    $inst setPlacementStatus FIRM
    dict set made $label $inst
    set span_row [expr {$row + $level}]
    lset ::row_free $span_row [spans_less [lindex $::row_free $span_row] [expr {$start + $offset}] \
      [expr {$start + $offset + $width}]]
  }

  # Flops on tie 0 and clk, gates on tie 1
  set tie_nets {}
  # Nets and instances share one name space in Verilog, so a tie net is named for its level
  foreach label {tielo0 tielo1} level {low0 low1} {
    set net [odb::dbNet_create $block ${name}_$level]
    [[dict get $made $label] findITerm L] connect $net
    lappend tie_nets $net
  }
  dict for {label inst} $made {
    set is_flop [string match flop* $label]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$is_flop && [$mterm getName] eq "CLK"} {
        $iterm connect $::clock_net
      } elseif {$is_flop} {
        $iterm connect [lindex $tie_nets 0]
      } else {
        $iterm connect [lindex $tie_nets 1]
      }
    }
    if {!$is_flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set lower_row [lindex $::row_list $row]
  lappend ::group_centres [list $name [expr {$start + $::group_width / 2}] [lindex $lower_row 1]]
}

# Row positions every micron along each row's centre line, outside macros and hard blockages
proc row_points {} {
  set step [dbu 1.0]
  set points {}
  foreach row $::row_list segments $::row_segments {
    lassign $row ly uy
    set y [expr {($ly + $uy) / 2}]
    foreach segment $segments {
      lassign $segment lx ux
      for {set x $lx} {$x <= $ux} {incr x $step} {
        set open 1
        foreach box $::large_obstacles {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set open 0
            break
          }
        }
        if {$open} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

proc out_of_reach {points centres} {
  set radius [dbu $::spare_radius]
  set left {}
  foreach point $points {
    lassign $point x y
    set reached 0
    foreach centre $centres {
      if {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y) <= $radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $point
    }
  }
  return $left
}

# Diamond lattice of pitch p: rows p apart, groups 2p apart, every other row shifted by p. It
# reaches p from every point, and the tenth of the radius left absorbs the snap to free sites.
set core [$block getCoreArea]
set radius_dbu [dbu $spare_radius]
set pitch [expr {int(0.9 * $radius_dbu)}]
set slack [expr {$radius_dbu - $pitch}]
for {set y [$core yMin]} {$y <= [$core yMax] + $pitch} {incr y $pitch} {
  set shift [expr {(($y - [$core yMin]) / $pitch) % 2 ? $pitch : 0}]
  for {set x [expr {[$core xMin] + $shift}]} {$x <= [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    set spot [find_spot [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}]]
    if {[llength $spot] && [lindex $spot 0] <= $slack} {
      place_group $spot
    }
  }
}
set lattice_groups $group_count

# Points still out of reach take a group of their own. Of a few spots round the first such point,
# the one that reaches most of the others is taken.
proc reached_by {points x y} {
  set radius [dbu $::spare_radius]
  set count 0
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

set uncovered [out_of_reach [row_points] $group_centres]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x y
  set best {}
  set best_count 0
  set reach [expr {int(0.6 * $radius_dbu)}]
  set half [expr {int(0.35 * $radius_dbu)}]
  foreach {dx dy} [list 0 0 $reach 0 [expr {-$reach}] 0 0 $reach 0 [expr {-$reach}] \
                     $half $half $half [expr {-$half}] [expr {-$half}] $half [expr {-$half}] [expr {-$half}]] {
    set spot [find_spot [expr {$x + $dx}] [expr {$y + $dy}]]
    if {![llength $spot]} {
      continue
    }
    lassign $spot cost row start
    set centre_x [expr {$start + $group_width / 2}]
    set centre_y [lindex $row_list $row 1]
    if {abs($centre_x - $x) + abs($centre_y - $y) > $radius_dbu} {
      continue
    }
    set count [reached_by $uncovered $centre_x $centre_y]
    if {$count > $best_count} {
      set best $spot
      set best_count $count
    }
  }
  if {![llength $best]} {
    error [format "spares: no free spot within %.1f um of %.3f %.3f" $spare_radius [microns $x] [microns $y]]
  }
  place_group $best
  set uncovered [out_of_reach $uncovered [lrange $group_centres end end]]
}
set coverage_groups [expr {$group_count - $lattice_groups}]

# REGIONS
# Lane stripes and the tracker fence from the database, the SRAM and east regions from the plan.
source $build_dir/regions.tcl
set region_boxes_dbu {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes_dbu [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {name box} $plan_regions {
  if {$name ne "west"} {
    lappend region_boxes_dbu [list $name {*}[lmap value $box {dbu $value}]]
  }
}
proc groups_in {region} {
  set found 0
  foreach centre $::group_centres {
    lassign $centre name x y
    foreach item $::region_boxes_dbu {
      lassign $item box_name lx ly ux uy
      if {$box_name eq $region && $x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        incr found
        break
      }
    }
  }
  return $found
}
set region_groups 0
dict for {region minimum} $spare_region_minimum {
  while {[groups_in $region] < $minimum} {
    set best {}
    foreach item $region_boxes_dbu {
      lassign $item box_name lx ly ux uy
      if {$box_name ne $region} {
        continue
      }
      set spot [find_spot [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] [list $lx $ly $ux $uy]]
      if {[llength $spot] && (![llength $best] || [lindex $spot 0] < [lindex $best 0])} {
        set best $spot
      }
    }
    if {![llength $best]} {
      error "spares: no free spot in region $region"
    }
    place_group $best
    incr region_groups
  }
}
global_connect

# REPORT
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}
puts $report [format "spare_groups %d (lattice %d, coverage %d, regions %d)" $group_count $lattice_groups \
  $coverage_groups $region_groups]
puts $report [format "spare_cells %d" [expr {$group_count * [llength $spare_cells]}]]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "spare_radius_um %.1f" $spare_radius]
dict for {region minimum} $spare_region_minimum {
  puts $report [format "spare_region %-8s groups %d" $region [groups_in $region]]
}
