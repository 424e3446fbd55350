source flow/x12/settings.tcl
set_thread_count $thread_count

read_design $build_dir/synth.v
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build_dir/floorplan.rpt w]

# AREAS
# Flops count at the area of their scan twins, which replace them before placement, and each lane
# at the cell area of its Liberty view.
array set twin_area {}
foreach {plain scan} $flop_scan_twins {
  set twin_area($plain) [master_area [$db findMaster $scan]]
}
set group_names {tracker spine sram output registers other}
foreach group $group_names {
  set group_area($group) 0.0
  set group_cells($group) 0
}
set cell_area 0.0
set sram_area 0.0
set srams {}
set lane_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    lappend lane_insts $inst
    continue
  }
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[info exists twin_area([$master getName])]} {
    set area $twin_area([$master getName])
  }
  set group [cell_group [$inst getName]]
  set group_area($group) [expr {$group_area($group) + $area}]
  incr group_cells($group)
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $lane_insts] != $top_lanes} {
  error "[llength $lane_insts] instances of $lane_master, not $top_lanes"
}
if {[llength $srams] == 0 || [llength $srams] % (2 * $sram_rows) != 0} {
  error "[llength $srams] SRAMs do not make mirrored pairs of columns of $sram_rows"
}
set lane_cell_area [get_property [lindex [get_lib_cells */$lane_master] 0] area]
set sram_columns [expr {[llength $srams] / $sram_rows}]
set sram_pairs [expr {$sram_columns / 2}]
puts $report "lanes $top_lanes"

# DIE
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "the core of $core_width by $core_height um is off the row and site grid"
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl
run_hook after_tracks

set core_area [expr {$core_width * $core_height}]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f (top cells, flops at scan-flop area)" $cell_area]
puts $report [format "lane_cell_area_um2 %.1f (%d lanes of %.1f, Liberty area)" \
  [expr {$top_lanes * $lane_cell_area}] $top_lanes $lane_cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]

# LANE COLUMNS
# Six bands of two lanes fill the core's height, so the lane's height is a sixth of it.
set lane_object [$db findMaster $lane_master]
set lane_width [microns [$lane_object getWidth]]
set lane_height [microns [$lane_object getHeight]]
set bands [expr {$top_lanes / 2}]
if {abs($bands * $lane_height - $core_height) > 1e-6} {
  error [format "%d bands of %.3f um do not fill the core's %.3f um" $bands $lane_height $core_height]
}
set macro_grid 0.432                    ;# common step of the sites (0.054) and the M4/M5 tracks (0.048)
set west_lx $core_lx
set west_ux [expr {$west_lx + $lane_width}]

# SPINE
# Tracker, window and unwrap at spine_fill over the rows between the lane halos.
set spine_area [expr {$group_area(tracker) + $group_area(spine)}]
set spine_width [expr {$spine_area / ($spine_fill * $core_height) + 2 * $lane_halo}]
set spine_width [expr {ceil($spine_width / $macro_grid) * $macro_grid}]
set spine_lx $west_ux
set spine_ux [expr {$spine_lx + $spine_width}]
set east_lx $spine_ux
set east_ux [expr {$east_lx + $lane_width}]

# SRAM BAND
# The main line's channel rule: each channel faces two columns of SRAMs, with about five hold
# buffers an input and the frame buffer's registers, packed at channel_fill over the stack.
set sram_object [$db findMaster $sram_master]
set sram_width [microns [$sram_object getWidth]]
set sram_height [microns [$sram_object getHeight]]
set sram_inputs 0
set sram_outputs 0
foreach mterm [$sram_object getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr sram_inputs
  } else {
    incr sram_outputs
  }
}
set flop_area $twin_area(DFFHQNx1_ASAP7_75t_L)
set buffer_area [master_area [$db findMaster $hold_buffer]]
set stack_height [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_gap}]
set facing [expr {2 * $sram_rows}]
set hold_area [expr {$facing * $sram_inputs * $hold_buffers_per_input * $buffer_area}]
set register_area [expr {$facing * ($sram_inputs + $sram_outputs) * $flop_area}]
set channel_cells [expr {$hold_area + max($register_area, $group_area(sram) / $sram_pairs)}]
set channel_logic [expr {$channel_cells / ($stack_height * $channel_fill)}]
set channel_width [expr {ceil(($channel_logic + 2 * $macro_halo) / $macro_grid) * $macro_grid}]
set halo_width [expr {ceil($macro_halo / $macro_grid) * $macro_grid}]
# The first column backs onto the east lanes' edge, where neither has pins, across band_gap alone,
# which leaves the strip east of the stacks wide enough for a spare group.
set stacks_width [expr {$band_gap + $sram_columns * $sram_width + $sram_pairs * $channel_width + $halo_width}]
set band_lx $east_ux
set band_width [expr {$core_ux - $band_lx}]
if {$stacks_width > $band_width} {
  error [format "the SRAM stacks need %.3f um and the band east of the lanes has %.3f um" \
    $stacks_width $band_width]
}
set sram_lx $band_lx
set sram_ux [expr {$sram_lx + $stacks_width}]
set stack_top [expr {$core_ly + $stack_height}]

puts $report [format "sram_columns %d of %d SRAMs, %d mirrored pairs" $sram_columns $sram_rows $sram_pairs]
puts $report [format "sram_pins inputs %d outputs %d" $sram_inputs $sram_outputs]
puts $report [format "channel_cells_um2 %.1f (%d hold buffers an input %.1f, registers %.1f, frame buffer share %.1f)" \
  $channel_cells $hold_buffers_per_input $hold_area $register_area [expr {$group_area(sram) / $sram_pairs}]]
puts $report [format "channel_width_um %.3f (logic %.3f at %.0f%% fill, halos %.1f)" \
  $channel_width $channel_logic [expr {100 * $channel_fill}] $macro_halo]
foreach {name lx ux} [list west_lanes $west_lx $west_ux spine $spine_lx $spine_ux east_lanes $east_lx $east_ux \
                        sram_stacks $sram_lx $sram_ux east_strip $sram_ux $core_ux] {
  puts $report [format "region %-12s x %.3f to %.3f width %.3f" $name $lx $ux [expr {$ux - $lx}]]
}
puts $report [format "band_above_stacks y %.3f to %.3f height %.3f" $stack_top $core_uy [expr {$core_uy - $stack_top}]]

# LANE PLACEMENT
# Lane k stands in band k/2. Even lanes fill the west column mirrored (MY), odd lanes the east
# column as drawn (R0), so that every lane's pin edge faces the spine.
foreach inst $lane_insts {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane$} $name -> lane] || $lane >= $top_lanes} {
    error "lane instance $name is not g_lane\[k\].u_lane"
  }
  set band [expr {$lane / 2}]
  set y [expr {$core_ly + $band * $lane_height}]
  if {$lane % 2 == 0} {
    set x $west_lx
    set orient MY
  } else {
    set x $east_lx
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "lane %s band %d %s at %.3f %.3f to %.3f %.3f" $name $band $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# LANE PIN TRACKS
# 30.780 um is 641.25 M4 pitches, so the pins of the lanes in bands 1, 2, 3 and 5 lie 0.012 to
# 0.036 um off the top's M4 tracks, and the router finds no access point on them. Each such band
# gets M4 tracks of its own through its pins, at the pins' pitch and over their span alone.
# A pin's height is the centre of its shape on the edge, since its port also holds the lane's own
# wires and cuts inside its window, which can stand off its track.
proc lane_pin_y {inst iterm} {
  set centres {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $::pin_layer_west_east \
          && [$box xMin] == 0} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength [lsort -unique $centres]] != 1} {
    error "lane pin [[$iterm getMTerm] getName] has [llength [lsort -unique $centres]] shapes on the edge"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "lane [$inst getName] stands in [$inst getOrient], where a pin's height is not its master's"
  }
  lassign [$inst getOrigin] origin_x origin_y
  return [expr {$origin_y + [lindex $centres 0]}]
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_west_east]]
set m4_origin [dbu 0.012]
set m4_pitch [dbu 0.048]
array unset band_pins
foreach inst $lane_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set y [lane_pin_y $inst $iterm]
    set band [expr {int(([microns $y] - $core_ly) / $lane_height)}]
    if {($y - $m4_origin) % $m4_pitch != 0} {
      lappend band_pins($band) $y
    }
  }
}
foreach band [lsort -integer [array names band_pins]] {
  set ys [lsort -integer -unique $band_pins($band)]
  set step [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set count [llength $ys]
  if {[lindex $ys end] - [lindex $ys 0] != ($count - 1) * $step} {
    error "the lane pins of band $band are not evenly spaced"
  }
  $m4_grid addGridPatternY [lindex $ys 0] $count $step
  puts $report [format "lane_pin_tracks band %d: %d M4 tracks from %.3f um every %.3f um" $band $count \
    [microns [lindex $ys 0]] [microns $step]]
}

# SRAM PLACEMENT
# Columns of three on the south edge, in mirrored pairs that stand back to back, both columns of a
# pair facing the channel between them (fakeram pins are on its west edge, M4). Bank 0 takes the
# west column of a pair and bank 1 the east one. The SRAMs of lane pair j stand in row j/p of
# pair j%p, as near their band as the three rows allow.
set column_x {}
set column_orient {}
set x [expr {$sram_lx + $band_gap}]
for {set pair 0} {$pair < $sram_pairs} {incr pair} {
  lappend column_x $x [expr {$x + $sram_width + $channel_width}]
  lappend column_orient MY R0
  set x [expr {$x + 2 * $sram_width + $channel_width}]
}
foreach inst $srams {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[([01])\]\.g_ram\[(\d+)\]} $name -> bank pair_index]} {
    error "SRAM $name is not named g_bank\[0 or 1\].g_ram\[j\]"
  }
  set row [expr {$pair_index / $sram_pairs}]
  set column [expr {2 * ($pair_index % $sram_pairs) + $bank}]
  if {$row >= $sram_rows} {
    error "SRAM $name falls in row $row of $sram_rows"
  }
  set x [lindex $column_x $column]
  set y [expr {$core_ly + $row * ($sram_height + $sram_gap)}]
  $inst setOrient [lindex $column_orient $column]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts $report [format "sram %s column %d row %d %s at %.3f %.3f" $name $column $row \
    [lindex $column_orient $column] $x $y]
}

# BLOCKAGES
# Rows under a hard blockage would still get taps, which check_placement then refuses, so the
# rows of a blocked area are cut back to its edges.
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {dbu $value}] lx ly ux uy
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $ly || [$row_box yMin] >= $uy || [$row_box xMax] <= $lx || [$row_box xMin] >= $ux} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_lx [$row_box xMin]
    set row_ux [$row_box xMax]
    set row_ly [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($lx - $row_lx) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_lx $row_ly $orient HORIZONTAL $west_sites $step
    }
    set east_lx [expr {$row_lx + (($ux - $row_lx + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_ux - $east_lx) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_lx $row_ly $orient HORIZONTAL $east_sites $step
    }
  }
}

# LANE ROUTING OBSTRUCTIONS
# The lane's abstract draws its shapes exactly only within a micron of its edges, and clips them to
# the outline, past which the kit cells of its edge rows reach by up to 0.063 um. The top's router
# then ran M4 along a lane's north edge beside those shapes, which the deck refused (M4.S.1, M4.S.2,
# V4.S) while the router saw nothing. So M2 to M5 are obstructed over each lane and 0.1 um round it.
# M4 and M5 stay open in a strip one micron deep along the pin edge over the span of the pins, where
# the abstract's exact shapes guide the router onto the pins. M2 and M3 stay closed there too: a top
# net that ran M2 and M3 into the strip met a lane cell's shape past the clipped outline and shorted
# with a lane output's net in sign-off's LVS.
set pin_strip_depth 1.0
set lane_bloat 0.1
set pin_span_margin 0.3
foreach inst $lane_insts {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pin_ys [microns $y]
  }
  set pins_ly [expr {[tcl::mathfunc::min {*}$pin_ys] - $pin_span_margin}]
  set pins_uy [expr {[tcl::mathfunc::max {*}$pin_ys] + $pin_span_margin}]
  if {[$inst getOrient] eq "MY"} {
    set body [list [expr {$lx - $lane_bloat}] [expr {$ly - $lane_bloat}] [expr {$ux - $pin_strip_depth}] \
      [expr {$uy + $lane_bloat}]]
    set strip_lx [expr {$ux - $pin_strip_depth}]
    set strip_ux [expr {$ux + $lane_bloat}]
  } else {
    set body [list [expr {$lx + $pin_strip_depth}] [expr {$ly - $lane_bloat}] [expr {$ux + $lane_bloat}] \
      [expr {$uy + $lane_bloat}]]
    set strip_lx [expr {$lx - $lane_bloat}]
    set strip_ux [expr {$lx + $pin_strip_depth}]
  }
  set boxes [list $body \
    [list $strip_lx [expr {$ly - $lane_bloat}] $strip_ux $pins_ly] \
    [list $strip_lx $pins_uy $strip_ux [expr {$uy + $lane_bloat}]]]
  set whole [list [expr {$lx - $lane_bloat}] [expr {$ly - $lane_bloat}] [expr {$ux + $lane_bloat}] \
    [expr {$uy + $lane_bloat}]]
  foreach layer_name {M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_boxes [expr {$layer_name in {M4 M5} ? $boxes : [list $whole]}]
    foreach obstruction $layer_boxes {
      lassign [lmap value $obstruction {dbu $value}] x0 y0 x1 y1
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
}
puts $report [format "lane_obstructions %d lanes, M2 to M5, M4 and M5 pin strips %.1f um deep" [llength $lane_insts] \
  $pin_strip_depth]

# The lane columns keep their rows, so that the core stays whole, under hard blockages that reach
# over the halo on the spine side where the lanes' pins stand.
set lane_blockages [list [list $west_lx $core_ly [expr {$west_ux + $lane_halo}] $core_uy] \
                      [list [expr {$east_lx - $lane_halo}] $core_ly $east_ux $core_uy]]
foreach box $lane_blockages {
  create_blockage -region $box
}

# Halos are hard blockages around each SRAM column. A band above the stacks lower than
# min_tapped_band is blocked too, because rows that short get no taps. Soft blockages over the
# mouths of the channels keep logic from crowding them.
foreach x $column_x {
  create_blockage -region [list [expr {$x - $halo_width}] $core_ly \
    [expr {min($x + $sram_width + $halo_width, $core_ux)}] [expr {min($stack_top + $macro_halo, $core_uy)}]]
}
set band [expr {$core_uy - $stack_top}]
if {$band < $min_tapped_band} {
  create_blockage -region [list $sram_lx $stack_top $sram_ux $core_uy]
  cut_rows_under [list $sram_lx $stack_top $sram_ux $core_uy]
  puts $report [format "band above SRAMs %.3f um, blocked" $band]
} else {
  puts $report [format "band above SRAMs %.3f um, open" $band]
}
set east_strip [expr {$core_ux - $sram_ux}]
if {$east_strip > 0 && $east_strip < $min_tapped_band} {
  puts $report [format "east strip beside the stacks %.3f um, open to the edge of the stacks' halo" $east_strip]
}
for {set column 0} {$column < $sram_columns} {incr column 2} {
  set channel_lx [expr {[lindex $column_x $column] + $sram_width + $halo_width}]
  set channel_ux [expr {[lindex $column_x [expr {$column + 1}]] - $halo_width}]
  create_blockage -soft -region [list $channel_lx [expr {$stack_top - $mouth_depth}] \
    $channel_ux [expr {min($stack_top + $macro_halo, $core_uy)}]]
}

# SCAN FLOPS
source flow/scan_swap.tcl

# REGIONS
# Registers go by stage to the band they serve. The group sums and coefficient registers of the
# tracker take a slice in the middle of their band, the window's per-lane registers and the
# unwrapper's lane outputs a strip beside their lane's pins, and the tracker's core a fence about
# mid-height. Logic whose loads all lie in one region joins it. The placer keeps other cells out
# of every region, clock buffers included, so each is sized at region_fill and the rest of the
# spine stays open. A group slice that the core fence leaves too short joins the core.
set spine_rows_lx [expr {$spine_lx + $lane_halo}]
set spine_rows_ux [expr {$spine_ux - $lane_halo}]
set spine_rows_width [expr {$spine_rows_ux - $spine_rows_lx}]
set spine_centre_x [expr {($spine_rows_lx + $spine_rows_ux) / 2}]
set middle_y [expr {$core_ly + $core_height / 2}]

proc register_region {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_tracker\.group_(?:c2|c3|term|coef)_q\[(\d+)\]} $name -> group]} {
    return group$group
  }
  if {[string match u_tracker.* $name]} {
    return core
  }
  if {[string match u_frame.* $name] && $::frame_region} {
    return frame
  }
  set lane ""
  if {[regexp {^u_window\.value_q\[(\d+)\]} $name -> bit]} {
    set family value
    set lane [expr {$bit / 22}]
  } elseif {[regexp {^u_window\.g_part\[\d\]\.(local|prefix|change|rest|window_part)_q\[(\d+)\]} $name -> family lane]} {
  } elseif {[regexp {^u_window\.g_part\[\d\]\.u_past_delay\.(?:g_bank\[\d+\]\.g_stage\[\d+\]\.stage_q|out_word)\[(\d+)\]} \
               $name -> bit]} {
    set family past
    set lane [expr {$bit / $::chain_bits + 1}]
  } elseif {[regexp {^u_unwrap\.g_end_lanes\[(\d+)\]\.} $name -> lane]} {
    set family unwrap
  }
  if {$lane ne "" && $family in $::strip_families} {
    return lane$lane
  }
  return ""
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Regions reached from a cell's outputs up to the next registers: a list, or "free"
proc load_regions {inst} {
  if {[info exists ::load_regions_of($inst)]} {
    return $::load_regions_of($inst)
  }
  set ::load_regions_of($inst) free
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return free
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        return free
      }
      if {[is_register $next]} {
        set region [register_region [$next getName]]
        if {$region eq ""} {
          return free
        }
        lappend found $region
      } else {
        set below [load_regions $next]
        if {$below eq "free"} {
          return free
        }
        lappend found {*}$below
      }
    }
  }
  set found [lsort -unique $found]
  set ::load_regions_of($inst) [expr {[llength $found] ? $found : "free"}]
  return $::load_regions_of($inst)
}

interp recursionlimit {} 20000
set chain_bits 16                       ;# width of a past-term word, one lane each
array set region_members {}
array set region_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  if {[is_register $inst]} {
    set region [register_region [$inst getName]]
  } else {
    set regions [load_regions $inst]
    set region [expr {[llength $regions] == 1 && $regions ne "free" ? $regions : ""}]
    if {[string match ICG* [$master getName]]} {
      set region ""
    }
  }
  if {$region eq ""} {
    continue
  }
  lappend region_members($region) $inst
  set region_area($region) [expr {[info exists region_area($region)] ? $region_area($region) : 0.0}]
  set region_area($region) [expr {$region_area($region) + [master_area $master]}]
}

# SIZES
# Lane strips share one width, the widest lane's, and each group slice is as wide as its band's
# rows beside the core ask. The core takes its share of the spine's rows in the middle, about
# mid-height, and a group slice that its band leaves too short joins the core.
proc on_grid {value step} {
  return [expr {ceil($value / $step) * $step}]
}
set band_height $lane_height
set strip_area 0.0
for {set lane 0} {$lane < $top_lanes} {incr lane} {
  if {[info exists region_area(lane$lane)]} {
    set strip_area [expr {max($strip_area, $region_area(lane$lane))}]
  }
}
set strip_width [on_grid [expr {$strip_area / ($region_fill * $band_height)}] $site_width]
set middle_lx [expr {$spine_rows_lx + $strip_width}]
set middle_ux [expr {$spine_rows_ux - $strip_width}]
set middle_width [expr {$middle_ux - $middle_lx}]
lassign $core_fence core_across core_tall
set fence_width [on_grid [expr {$core_across * $spine_rows_width}] [expr {2 * $site_width}]]
set fence_width [expr {min($fence_width, $middle_width)}]
set fence_lx [expr {$spine_centre_x - $fence_width / 2}]
set fence_ux [expr {$spine_centre_x + $fence_width / 2}]
if {$core_tall > 0} {
  set fence_height [on_grid [expr {$core_tall * $core_height}] [expr {2 * $row_height}]]
} else {
  set fence_height [on_grid [expr {$region_area(core) / ($region_fill * $fence_width)}] [expr {2 * $row_height}]]
}
set fence_height [expr {min($fence_height, $core_height)}]

# The frame tracker takes its pilot signs from lane 0's soft field and counts in the same cycle,
# so it stands at the foot of the spine beside lane 0, under the core fence, at region_fill.
if {$frame_region} {
  set frame_height [on_grid [expr {$region_area(frame) / ($region_fill * $fence_width)}] $row_height]
  set frame_box [list $fence_lx $core_ly $fence_ux [expr {$core_ly + $frame_height}]]
  set fence_height [expr {min($fence_height, $core_height - 2 * $frame_height)}]
}
set fence_ly [expr {$middle_y - $fence_height / 2}]
set fence_uy [expr {$middle_y + $fence_height / 2}]

proc make_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    puts $::report [format "region %-8s %.3f %.3f %.3f %.3f" $name $lx $ly $ux $uy]
  }
  foreach inst $::region_members($name) {
    $region addInst $inst
  }
  return $region
}

for {set lane 0} {$lane < $top_lanes && $strip_area > 0} {incr lane} {
  set band [expr {$lane / 2}]
  set ly [expr {$core_ly + $band * $band_height}]
  if {$lane % 2 == 0} {
    set box [list $spine_rows_lx $ly $middle_lx [expr {$ly + $band_height}]]
  } else {
    set box [list $middle_ux $ly $spine_rows_ux [expr {$ly + $band_height}]]
  }
  make_region lane$lane [list $box]
}
set core_members $region_members(core)
for {set group 0} {$group < $bands} {incr group} {
  set ly [expr {$core_ly + $group * $band_height}]
  set uy [expr {$ly + $band_height}]
  if {$frame_region && $group == 0} {
    set ly [lindex $frame_box 3]
  }
  if {$uy > $fence_ly && $ly < $fence_uy} {
    if {$group < $bands / 2} {
      set uy $fence_ly
    } else {
      set ly $fence_uy
    }
  }
  set height [expr {max(0.0, $uy - $ly)}]
  if {$height < $band_height / 3} {
    lappend core_members {*}$region_members(group$group)
    puts $report [format "region group%d joins the core (%.3f um of its band left)" $group $height]
    continue
  }
  set width [on_grid [expr {$region_area(group$group) / ($region_fill * $height)}] $site_width]
  set lx [expr {$spine_centre_x - round($width / 2 / $site_width) * $site_width}]
  make_region group$group [list [list $lx $ly [expr {$lx + $width}] $uy]]
}
set region_members(core) $core_members
make_region core [list [list $fence_lx $fence_ly $fence_ux $fence_uy]]
if {$frame_region} {
  make_region frame [list $frame_box]
}

foreach name [lsort -dictionary [array names region_members]] {
  puts $report [format "region_cells %-8s %5d area_um2 %7.1f" $name [llength $region_members($name)] $region_area($name)]
}
puts $report [format "region_sizes strip %.3f middle %.3f core %.3f x %.3f" $strip_width $middle_width $fence_width $fence_height]

# The plan's regions for the density report of placement
set plan [open $build_dir/regions.tcl w]
puts $plan [format "set plan_regions {spine {%.3f %.3f %.3f %.3f} sram {%.3f %.3f %.3f %.3f} above {%.3f %.3f %.3f %.3f} east {%.3f %.3f %.3f %.3f}}" \
  $spine_lx $core_ly $spine_ux $core_uy $sram_lx $core_ly $sram_ux $stack_top \
  $sram_lx $stack_top $core_ux $core_uy $sram_ux $core_ly $core_ux $stack_top]
close $plan
foreach group $group_names {
  puts $report [format "group %-10s cells %6d area_um2 %9.2f" $group $group_cells($group) $group_area($group)]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_width -halo_width_y $macro_halo

# The tap step cuts the rows under the lanes and their halos, which leaves sign-off a core of the
# rows' extent alone. Each row is joined again over the lane columns once the grid is drawn, with
# no taps or rails there, and the blockages keep cells out.
proc join_rows_over {spans} {
  set block [ord::get_db_block]
  set levels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] $row
  }
  set joined 0
  dict for {y rows} $levels {
    set pieces [lmap span $spans {lmap value $span {dbu $value}}]
    foreach row $rows {
      set box [$row getBBox]
      lappend pieces [list [$box xMin] [$box xMax]]
    }
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece lx ux
      if {[llength $merged] && $lx <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $ux)}]
      } else {
        lappend merged [list $lx $ux]
      }
    }
    set first [lindex $rows 0]
    set site [$first getSite]
    set orient [$first getOrient]
    set step [$first getSpacing]
    set name [regsub {_[we]$} [$first getName] ""]
    set current [lsort -integer -index 0 [lmap row $rows {
      set box [$row getBBox]
      list [$box xMin] [$box xMax]
    }]]
    if {$merged eq $current} {
      continue
    }
    foreach row $rows {
      odb::dbRow_destroy $row
    }
    set index 0
    foreach span $merged {
      lassign $span lx ux
      odb::dbRow_create $block ${name}_$index $site $lx $y $orient HORIZONTAL [expr {($ux - $lx) / $step}] $step
      incr index
    }
    incr joined
  }
  return $joined
}

# POWER
source flow/x12/pdn.tcl

# The rows are joined after the grid, which would else draw its rails over the lanes.
set lane_spans [lmap box $lane_blockages {list [lindex $box 0] [lindex $box 2]}]
puts $report "rows joined over the lane columns: [join_rows_over $lane_spans]"

# PINS
# West and east data pins stand where the pin files put them (name, edge, layer, position in um
# along the edge), level with their lanes. Register port pins are at the middle of the north edge
# and clock, core reset and scan pins at the middle of the south edge, both centred on the spine,
# which is the middle of the lane area and the only open rows under them.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set track_offset 0.012                  ;# M4 and M5 tracks alike
set track_pitch 0.048
set pin_files {constraints/pins_west_x12.txt constraints/pins_east_x12.txt}
set edge_layer [dict create west $pin_layer_west_east east $pin_layer_west_east]
set faults {}
set filed {}
foreach path $pin_files {
  if {![file readable $path]} {
    error "pin file $path is missing"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set where "$path line $number"
    if {[catch {llength $line} count] || $count != 4} {
      lappend faults "$where: not a pin, edge, layer and position: $line"
      continue
    }
    lassign $line name edge layer position
    if {[$block findBTerm $name] eq "NULL"} {
      lappend faults "$where: unknown pin $name"
      continue
    }
    if {![string match stk_* $name] && ![string match fec_* $name]} {
      lappend faults "$where: $name is placed with the north and south pins, not from a pin file"
      continue
    }
    if {[dict exists $filed $name]} {
      lappend faults "$where: $name is filed twice"
      continue
    }
    if {![dict exists $edge_layer $edge] || $layer ne [dict get $edge_layer $edge]} {
      lappend faults "$where: $name on $edge $layer, not on the west or east edge on $pin_layer_west_east"
      continue
    }
    set track [expr {($position - $track_offset) / $track_pitch}]
    if {![string is double -strict $position] || abs($track - round($track)) > 1e-6} {
      lappend faults "$where: $name at $position, off the pin grid"
      continue
    }
    if {$position < $core_ly || $position > $core_uy} {
      lappend faults "$where: $name at $position um, beyond the core's rows"
      continue
    }
    set spot [list $edge [expr {round($track)}]]
    if {[info exists taken($spot)]} {
      lappend faults "$where: $name at $position um on the $edge edge, where $taken($spot) already stands"
      continue
    }
    set taken($spot) $name
    dict set filed $name [list $edge $layer $position]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {([string match stk_* $name] || [string match fec_* $name]) && ![dict exists $filed $name]} {
    lappend faults "$name is in no pin file"
  }
}
if {[llength $faults]} {
  error "pin files refused:\n  [join $faults "\n  "]"
}

set pin_order [open $build_dir/pin_order.txt w]
dict for {name place} $filed {
  lassign $place edge layer position
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  place_pin -pin_name $name -layer $layer -location [list $x $position] -force_to_die_boundary
  puts $pin_order [format "%s %s %s %.3f" $name $edge $layer $position]
}

set north_pins {reg_clk reg_rst_n reg_req reg_we}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "reg_wdata\[$bit\]"
}
lappend north_pins reg_ack reg_err
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "reg_rdata\[$bit\]"
}
set south_pins {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend south_pins "scan_in\[$bit\]"
}
lappend south_pins scan_en rst_n clk
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pins "scan_out\[$bit\]"
}
set spine_centre [expr {($spine_lx + $spine_ux) / 2}]
foreach {names y edge} [list $north_pins $die_height north $south_pins 0.0 south] {
  set start [expr {$spine_centre - ([llength $names] - 1) * $pin_pitch_north_south / 2}]
  set index 0
  foreach name $names {
    set x [snap [expr {$start + $index * $pin_pitch_north_south}] $track_offset $track_pitch]
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $y] -force_to_die_boundary
    puts $pin_order [format "%s %s %s %.3f" $name $edge $pin_layer_north_south $x]
    incr index
  }
}
close $pin_order
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

# SPARES
source flow/spares.tcl

# UTILIZATION
# Cells, lanes at their cell area and SRAMs over the core, as the plan sizes it, and the share of
# the core that the lane outlines, SRAMs and cells cover. Spare groups count with the cells.
set lane_outline_area [expr {$top_lanes * $lane_width * $lane_height}]
puts $report [format "utilization_pct %.1f (top cells at scan-twin area, lanes at cell area, SRAMs)" \
  [expr {100.0 * ($cell_area + $spare_area + $top_lanes * $lane_cell_area + $sram_area) / $core_area}]]
puts $report [format "core_covered_pct %.1f (lane outlines %.1f um2, SRAMs, top cells)" \
  [expr {100.0 * ($cell_area + $spare_area + $lane_outline_area + $sram_area) / $core_area}] $lane_outline_area]
set spine_free [expr {$spine_rows_width * $core_height}]
puts $report [format "spine_fill_pct %.1f (tracker, window and unwrap over the spine's rows)" \
  [expr {100.0 * $spine_area / $spine_free}]]
puts $report [format "tracker_core_fill_pct %.1f" \
  [expr {100.0 * $region_area(core) / ($fence_width * $fence_height)}]]

close $report
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
