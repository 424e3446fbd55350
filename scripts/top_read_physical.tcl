source flow/settings.tcl
set views_dir $::env(TOP_READ_VIEWS)
set out_dir $::env(TOP_READ_OUT)
set threads 4
set_thread_count $threads

set report [open $out_dir/physical.rpt w]
puts $report "views $views_dir"
puts $report "threads $threads"

# LIBRARIES
# The technology and the cell LEFs of the flow; the block's SRAMs are inside its abstract.
foreach lef $lef_files {
  if {![string match *fakeram* [file tail $lef]]} {
    read_lef $lef
  }
}
read_lef $views_dir/$design.lef
read_verilog $out_dir/${design}_top.v
link_design ${design}_top
set block [ord::get_db_block]
set macro [$block findInst u_svr]
set master [$macro getMaster]
puts $report [format "macro %s class %s size %.3f %.3f" [$master getName] [$master getType] \
  [microns [$master getWidth]] [microns [$master getHeight]]]

# FLOORPLAN
# The die leaves a margin round the block that keeps its origin on the placement grid (site 0.054
# by row 0.270 um) and on the M4 and M5 tracks of its pins (0.048 um), whose common steps are
# 0.432 um across and 2.160 um up. The core is 2.16 um inside the die, as in the block.
set margin_x [expr {24 * 0.432}]
set margin_y [expr {5 * 2.160}]
set die_x [expr {[microns [$master getWidth]] + 2 * $margin_x}]
set die_y [expr {[microns [$master getHeight]] + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin [expr {$die_x - $core_margin}] [expr {$die_y - $core_margin}]]
source $platform_dir/make_tracks.tcl
puts $report [format "die %.3f %.3f" $die_x $die_y]

place_inst -name u_svr -origin [list $margin_x $margin_y] -orientation R0 -status LOCKED
set origin [$macro getOrigin]
set row [lindex [$block getRows] 0]
set row_origin [$row getOrigin]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set on_grid [expr {([lindex $origin 0] - [lindex $row_origin 0]) % $site_width == 0 \
  && ([lindex $origin 1] - [lindex $row_origin 1]) % $row_height == 0}]
puts $report [format "macro_origin %.3f %.3f status %s on_grid %d" [microns [lindex $origin 0]] \
  [microns [lindex $origin 1]] [$macro getPlacementStatus] $on_grid]

# TOP PINS
# Each top pin goes on the die edge nearest its macro pin, on the same layer, level with it and of
# its size, so each net is a straight wire across the margin.
set die [$block getDieArea]
set pins 0
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName]
    }
  }
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set edges [list west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}] \
    south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}]]
  set edge [lindex [lsort -integer -index 1 -stride 2 $edges] 0]
  switch $edge {
    west {set location [list 0 [microns $cy]]}
    east {set location [list [microns [$die xMax]] [microns $cy]]}
    south {set location [list [microns $cx] 0]}
    north {set location [list [microns $cx] [microns [$die yMax]]]}
  }
  place_pin -pin_name $name -layer [lindex $shapes 0] -location $location \
    -pin_size [list [microns $w] [microns $h]] -force_to_die_boundary
  puts $report [format "pin %s %s %s shapes %d macro %.3f %.3f" $name $edge [lindex $shapes 0] \
    [llength $shapes] [microns $cx] [microns $cy]]
  incr pins
}
puts $report "top_pins $pins"

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  puts $report "supply $net [llength [[$block findNet $net] getITerms]]"
}

# ROUTING
source $platform_dir/fastroute.tcl
set failed {}
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
  lappend failed global_route
  puts $report "step_failed global_route [string map {"\n" " "} $message]"
} else {
  puts $report "global_route done"
}
if {![llength $failed]} {
  if {[catch {detailed_route -output_drc $out_dir/drc.rpt \
                -verbose 1} message]} {
    lappend failed detailed_route
    puts $report "step_failed detailed_route [string map {"\n" " "} $message]"
  }
}
if {[llength $failed]} {
  puts $report "router_violations unknown"
} else {
  puts $report "router_violations [count_markers $out_dir/drc.rpt]"
}

# ROUTED SHAPES
# Every wire segment and via of the signal nets, and the shapes of their top and macro pins, so that
# the judge can tell whether each net joins its two pins (one line a shape, in um).
set shapes [open $out_dir/routed_shapes.txt w]
set nets 0
set origin_x [lindex $origin 0]
set origin_y [lindex $origin 1]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set name [$net getName]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes [format "top {%s} %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  # The macro stands in R0, so its pins move by its origin alone.
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        puts $shapes [format "macro {%s} %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
          [microns [expr {[$box xMin] + $origin_x}]] [microns [expr {[$box yMin] + $origin_y}]] \
          [microns [expr {[$box xMax] + $origin_x}]] [microns [expr {[$box yMax] + $origin_y}]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set point [$path_shape cget -point]
        puts $shapes [format "via {%s} %s %s %.3f %.3f" $name [[$via getBottomLayer] getName] \
          [[$via getTopLayer] getName] [microns [$point x]] [microns [$point y]]]
      } else {
        puts $shapes [format "wire {%s} %s %.3f %.3f %.3f %.3f" $name [[$shape getTechLayer] getName] \
          [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
      }
    }
  }
}
close $shapes
puts $report "signal_nets $nets"
close $report
write_db $out_dir/top_read.odb
