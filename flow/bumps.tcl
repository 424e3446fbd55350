# FEED POINTS
# The slice's bump map: bump_columns by bump_rows sites over the die, each at the centre of its
# cell, VDD and VSS alternating in both directions like a chessboard, VDD where column and row
# add up to an even number. Both designs take an even number of columns, so each row holds as
# many bumps of either rail, and mirrored east to west each rail's map is the other rail's. The
# outer sites stand half a cell from the die's edge. A bump's pad is bump_pad across and lands
# on every M7 strap of its rail under it, so each bump gives a feed point on each such strap at
# three heights across the pad.
# Writes the sign-off feed points (power_sources.toml) and the map (bump_map.txt).
proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $centres
}

proc write_feed_points {build_dir} {
  set die [[ord::get_db_block] getDieArea]
  set die_lx [microns [$die xMin]]
  set die_ly [microns [$die yMin]]
  set pitch_x [expr {([microns [$die xMax]] - $die_lx) / $::bump_columns}]
  set pitch_y [expr {([microns [$die yMax]] - $die_ly) / $::bump_rows}]
  set half_pad [expr {$::bump_pad / 2}]
  set map [open $build_dir/bump_map.txt w]
  puts $map "# bump map of the slice: rail, centre x and y in um from the die's lower left corner; pads $::bump_pad um"
  set sources [open $build_dir/power_sources.toml w]
  puts $sources "\[power\]"
  foreach {net parity} {VDD 0 VSS 1} {
    set straps [strap_centres $net]
    if {[llength $straps] == 0} {
      error "no M7 straps on $net"
    }
    set points {}
    set bumps 0
    for {set row 0} {$row < $::bump_rows} {incr row} {
      for {set column 0} {$column < $::bump_columns} {incr column} {
        if {($row + $column) % 2 != $parity} {
          continue
        }
        set x [expr {$die_lx + ($column + 0.5) * $pitch_x}]
        set y [expr {$die_ly + ($row + 0.5) * $pitch_y}]
        puts $map [format "%s %.3f %.3f" $net $x $y]
        incr bumps
        set landed 0
        foreach strap $straps {
          lassign $strap centre ly uy
          if {abs($centre - $x) > $half_pad} {
            continue
          }
          foreach dy [list [expr {1 - $half_pad}] 0 [expr {$half_pad - 1}]] {
            set point_y [expr {$y + $dy}]
            if {$point_y >= $ly && $point_y <= $uy} {
              lappend points [format {["M7", %.3f, %.3f]} $centre $point_y]
              incr landed
            }
          }
        }
        if {$landed == 0} {
          error "the $net bump at $x $y lands on no M7 strap"
        }
      }
    }
    puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
    puts "bumps on $net: $bumps, feed points: [llength $points]"
  }
  close $sources
  close $map
}
