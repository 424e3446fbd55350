source flow/settings.tcl
set_thread_count $thread_count

read_design $build_dir/synth.v
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build_dir/floorplan.rpt w]

# LANES
# The lane count is read from the g_lane[k] prefixes that synthesis keeps on every cell.
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes == 0} {
  error "no g_lane\[k\] cells in the netlist"
}
puts $report "lanes $lanes"

# AREAS
# Flops count at the area of their scan twins, which replace them before placement.
array set twin_area {}
foreach {plain scan} $flop_scan_twins {
  set twin_area($plain) [master_area [$db findMaster $scan]]
}
set group_names {west tracker sram east other}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend group_names lane$lane
}
foreach group $group_names {
  set group_area($group) 0.0
  set group_cells($group) 0
}
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
if {[llength $srams] == 0 || [llength $srams] % (2 * $sram_rows) != 0} {
  error "[llength $srams] SRAMs do not make mirrored pairs of columns of $sram_rows"
}
set sram_columns [expr {[llength $srams] / $sram_rows}]
set sram_pairs [expr {$sram_columns / 2}]

# DIE
# The outline was fixed at RTL freeze, when the core held the cells and SRAMs at 56% and the die
# was 1.6 to 1 (doc/specification.rst, size and RTL freeze). It no longer follows the netlist.
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]
set margin $core_margin
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "the frozen core of $core_width by $core_height um is off the row and site grid"
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl
run_hook after_tracks

puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "die_ratio %.3f" [expr {$die_width / $die_height}]]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "cell_area_um2 %.1f (flops at scan-flop area)" $cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]

# SRAM REGION
# Each channel faces two columns of SRAMs. Every SRAM input needs about five hold buffers, and
# the frame buffer logic (write and read registers, flags and counters) gathers there too.
# Packed at channel_fill over the height of the stack they give the channel's logic width, and
# the halos of both columns come on top. The first placement put the whole frame buffer in the
# channels, at 79% density when only half of it had been counted.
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
if {$stack_height > $core_height} {
  error [format "a column of %d SRAMs stands %.3f um tall and the core only %.3f um" \
    $sram_rows $stack_height $core_height]
}
set facing [expr {2 * $sram_rows}]
set hold_area [expr {$facing * $sram_inputs * $hold_buffers_per_input * $buffer_area}]
set register_area [expr {$facing * ($sram_inputs + $sram_outputs) * $flop_area}]
set channel_cells [expr {$hold_area + max($register_area, $group_area(sram) / $sram_pairs)}]
set channel_logic [expr {$channel_cells / ($stack_height * $channel_fill)}]
set macro_grid 0.432                    ;# common step of the sites (0.054) and the M4/M5 tracks (0.048)
set channel_width [expr {ceil(($channel_logic + 2 * $macro_halo) / $macro_grid) * $macro_grid}]
set halo_width [expr {ceil($macro_halo / $macro_grid) * $macro_grid}]
set sram_region_width [expr {$sram_columns * $sram_width + $sram_pairs * $channel_width + 2 * $halo_width}]

puts $report [format "sram_columns %d of %d SRAMs, %d mirrored pairs" $sram_columns $sram_rows $sram_pairs]
puts $report [format "sram_pins inputs %d outputs %d" $sram_inputs $sram_outputs]
puts $report [format "channel_cells_um2 %.1f (%d hold buffers an input %.1f, registers %.1f, frame buffer share %.1f)" \
  $channel_cells $hold_buffers_per_input $hold_area $register_area [expr {$group_area(sram) / $sram_pairs}]]
puts $report [format "channel_width_um %.3f (logic %.3f at %.0f%% fill, halos %.1f)" \
  $channel_width $channel_logic [expr {100 * $channel_fill}] $macro_halo]

# REGION WIDTHS
# West and east regions share what the SRAM region leaves, at one fill for both.
set logic_width [expr {$core_width - $sram_region_width}]
set logic_area [expr {$cell_area - $group_area(sram)}]
set logic_fill [expr {$logic_area / ($logic_width * $core_height)}]
# The east region also takes the output buffers and the ends of the read path, so it is filled
# to east_fill only. The first placement filled it to 81% at the west region's fill, and 35% still gave 61%.
# At 30% the east region of the 1.4 layouts reached 59.7 to 59.9% after global placement.
# The east region is narrower than a spare group's reach, so it holds a column of groups, one
# for each step of the spare lattice (0.9 of the radius, flow/spares.tcl) along its height.
lassign [read_spare_plan] spare_roles spare_radius
set east_spares [expr {ceil($core_height / (0.9 * $spare_radius)) * [spare_group_area $spare_roles]}]
set east_width [expr {($group_area(east) + $east_spares) / ($east_fill * $core_height)}]
set east_width [expr {ceil($east_width / $macro_grid) * $macro_grid}]
set sram_lx [expr {$core_lx + floor(($logic_width - $east_width) / $macro_grid) * $macro_grid}]
set sram_ux [expr {$sram_lx + $sram_region_width}]
set west_ux $sram_lx

puts $report [format "region west  x %.3f to %.3f width %.3f" $core_lx $west_ux [expr {$west_ux - $core_lx}]]
puts $report [format "region sram  x %.3f to %.3f width %.3f" $sram_lx $sram_ux $sram_region_width]
puts $report [format "region east  x %.3f to %.3f width %.3f" $sram_ux $core_ux [expr {$core_ux - $sram_ux}]]
puts $report [format "logic_fill_pct %.1f" [expr {100 * $logic_fill}]]

# SRAM PLACEMENT
# Columns of three on the south edge, in mirrored pairs that stand back to back. Fakeram pins
# are on the west edge (M4), so the west column of a pair is mirrored (MY) and both columns face
# the channel between them. Bank 0 takes the west column of a pair and bank 1 the east one. With
# p pairs, the SRAMs of lane pair j stand in row j/p of pair j%p, level with their lanes.
set column_x {}
set column_orient {}
set x [expr {$sram_lx + $halo_width}]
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
# rows of a blocked band are cut back to its edges.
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
      odb::dbRow_create $block ${name}_west $site $row_lx $row_ly $orient HORIZONTAL $west_sites $step
    }
    set east_lx [expr {$row_lx + (($ux - $row_lx + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_ux - $east_lx) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_lx $row_ly $orient HORIZONTAL $east_sites $step
    }
  }
}

# Halos are hard blockages around each column. A band above the stacks that is lower than
# min_tapped_band is blocked too, because rows that short get no taps. Soft blockages over the
# mouths of the channels keep logic from crowding them.
set stack_top [expr {$core_ly + $stack_height}]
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
for {set column 0} {$column < $sram_columns} {incr column 2} {
  set channel_lx [expr {[lindex $column_x $column] + $sram_width + $halo_width}]
  set channel_ux [expr {[lindex $column_x [expr {$column + 1}]] - $halo_width}]
  create_blockage -soft -region [list $channel_lx [expr {$stack_top - $mouth_depth}] \
    $channel_ux [expr {min($stack_top + $macro_halo, $core_uy)}]]
}

# SCAN FLOPS
source flow/scan_swap.tcl

# REGIONS
# The placer keeps a region's cells inside it and, where regions cover all rows, finds no room
# for the rest. So only lanes and tracker are fenced (INCLUSIVE, other cells may enter), and the
# SRAM and east regions stay open for the frame buffer logic, the slip corrector and the
# buffers that later steps add. Lanes stand in stripes from south to north in lane order, each
# less a channel along its north side for the window and unwrap logic, sized at the logic fill.
# The tracker sits at mid-height east of the derotators, filled fence_margin below the logic fill
# for the buffers of timing-driven placement, and the two lanes beside it get taller stripes to
# make up for the area that it takes.
set west_width [expr {$west_ux - $core_lx}]
set channel_height [expr {$group_area(west) / ($logic_fill * $lanes * $west_width)}]
set channel_height [expr {max(2, ceil($channel_height / $row_height)) * $row_height}]
set tracker_height [expr {round($tracker_rows * $core_height / $lanes / $row_height) * $row_height}]
set tracker_width [expr {$group_area(tracker) / (($logic_fill - $fence_margin) * $tracker_height)}]
set tracker_width [expr {ceil($tracker_width / $site_width) * $site_width}]
set tracker_lx [expr {$core_lx + floor($tracker_offset * $west_width / $site_width) * $site_width}]
set tracker_ux [expr {$tracker_lx + $tracker_width}]

# Every lane gets the same free area. The tracker stands half in each of the two middle stripes,
# and the channel of the lower one lies beside it, so that stripe loses less to its channel.
set stripe [expr {($core_height - $tracker_width * ($tracker_height - $channel_height) / $west_width) / $lanes}]
set stripe_bounds [list $core_ly]
set y $core_ly
for {set lane 0} {$lane < $lanes} {incr lane} {
  set height $stripe
  if {$lane == $lanes / 2 - 1} {
    set height [expr {$stripe + $tracker_width * ($tracker_height / 2 - $channel_height) / $west_width}]
  } elseif {$lane == $lanes / 2} {
    set height [expr {$stripe + $tracker_width * $tracker_height / $west_width / 2}]
  }
  set y [expr {$y + $height}]
  lappend stripe_bounds [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
}
lset stripe_bounds end $core_uy
set middle [lindex $stripe_bounds [expr {$lanes / 2}]]
set tracker_ly [expr {$middle - $tracker_height / 2}]
set tracker_ly [expr {$core_ly + round(($tracker_ly - $core_ly) / $row_height) * $row_height}]

# Whole rows round every other stripe up or down alike, so the two stripes beside the tracker
# take what the rounding leaves. Their boundary and the tracker's foot move by whole rows, up to
# three each, to the pair that splits the two stripes' free area most evenly, the tracker clear
# of the upper stripe's channel.
proc middle_free {lower middle upper tracker_ly} {
  set tracker_uy [expr {$tracker_ly + $::tracker_height}]
  set free {}
  foreach {ly uy} [list $lower [expr {$middle - $::channel_height}] $middle [expr {$upper - $::channel_height}]] {
    set overlap [expr {max(0.0, min($uy, $tracker_uy) - max($ly, $tracker_ly))}]
    lappend free [expr {($uy - $ly) * $::west_width - $overlap * $::tracker_width}]
  }
  return $free
}
set lower [lindex $stripe_bounds [expr {$lanes / 2 - 1}]]
set upper [lindex $stripe_bounds [expr {$lanes / 2 + 1}]]
set best {}
for {set shift_middle -3} {$shift_middle <= 3} {incr shift_middle} {
  for {set shift_tracker -3} {$shift_tracker <= 3} {incr shift_tracker} {
    set try_middle [expr {$middle + $shift_middle * $row_height}]
    set try_ly [expr {$tracker_ly + $shift_tracker * $row_height}]
    if {$try_ly < $lower || $try_ly + $tracker_height > $upper - $channel_height} {
      continue
    }
    lassign [middle_free $lower $try_middle $upper $try_ly] free_lower free_upper
    set key [list [format %.4f [expr {abs($free_lower - $free_upper)}]] [expr {abs($shift_middle) + abs($shift_tracker)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] - 1e-6 \
        || (abs([lindex $key 0] - [lindex $best 0]) <= 1e-6 && [lindex $key 1] < [lindex $best 1])} {
      set best [list {*}$key $try_middle $try_ly $free_lower $free_upper]
    }
  }
}
lassign $best - - middle tracker_ly free_lower free_upper
lset stripe_bounds [expr {$lanes / 2}] $middle
puts $report [format "middle_stripes_free_um2 %.1f %.1f" $free_lower $free_upper]
set tracker_uy [expr {$tracker_ly + $tracker_height}]
set tracker_box [list $tracker_lx $tracker_ly $tracker_ux $tracker_uy]

proc subtract_box {box hole} {
  lassign $box lx ly ux uy
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx1 <= $lx || $hx0 >= $ux || $hy1 <= $ly || $hy0 >= $uy} {
    return [list $box]
  }
  set pieces {}
  if {$hy0 > $ly} {
    lappend pieces [list $lx $ly $ux $hy0]
  }
  if {$hy1 < $uy} {
    lappend pieces [list $lx $hy1 $ux $uy]
  }
  set mid_ly [expr {max($ly, $hy0)}]
  set mid_uy [expr {min($uy, $hy1)}]
  if {$hx0 > $lx} {
    lappend pieces [list $lx $mid_ly $hx0 $mid_uy]
  }
  if {$hx1 < $ux} {
    lappend pieces [list $hx1 $mid_ly $ux $mid_uy]
  }
  return $pieces
}

set region_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ly [lindex $stripe_bounds $lane]
  set uy [expr {[lindex $stripe_bounds [expr {$lane + 1}]] - $channel_height}]
  lappend region_boxes lane$lane [subtract_box [list $core_lx $ly $west_ux $uy] $tracker_box]
}
lappend region_boxes tracker [list $tracker_box]

set plan [open $build_dir/regions.tcl w]
puts $plan [format "set plan_regions {west {%.3f %.3f %.3f %.3f} sram {%.3f %.3f %.3f %.3f} east {%.3f %.3f %.3f %.3f}}" \
  $core_lx $core_ly $west_ux $core_uy $sram_lx $core_ly $sram_ux $core_uy $sram_ux $core_ly $core_ux $core_uy]
close $plan

puts $report [format "lane_channel_height_um %.3f" $channel_height]
foreach {group boxes} $region_boxes {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    puts $report [format "region %-8s %.3f %.3f %.3f %.3f" $group $lx $ly $ux $uy]
  }
  set region_of($group) $region
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [cell_group [$inst getName]]
  if {[info exists region_of($group)]} {
    $region_of($group) addInst $inst
  }
}
foreach group $group_names {
  puts $report [format "group %-8s cells %6d area_um2 %9.2f" $group $group_cells($group) $group_area($group)]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_width -halo_width_y $macro_halo

# POWER
source flow/pdn.tcl

# PINS
# West and east data pins stand where the pin files put them, one line a pin (name, edge, layer,
# position in um along the edge from the die's lower-left corner), in the neighbours' order.
# Register port pins are at the middle of the north edge, clock, core reset and scan pins at the
# middle of the south edge.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set track_offset 0.012                  ;# M4 and M5 tracks alike
set track_pitch 0.048

set pin_files {constraints/pins_west.txt constraints/pins_east.txt}
set edge_length [dict create west $die_height east $die_height south $die_width north $die_width]
set edge_layer [dict create west $pin_layer_west_east east $pin_layer_west_east \
  south $pin_layer_north_south north $pin_layer_north_south]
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
    if {![dict exists $edge_length $edge]} {
      lappend faults "$where: $name on edge $edge, not west, east, south or north"
      continue
    }
    if {$layer ne [dict get $edge_layer $edge]} {
      lappend faults "$where: $name on $layer, not on [dict get $edge_layer $edge] like the rest of the $edge edge"
      continue
    }
    if {![string is double -strict $position]} {
      lappend faults "$where: $name at $position, not a number"
      continue
    }
    set track [expr {($position - $track_offset) / $track_pitch}]
    if {abs($track - round($track)) > 1e-6} {
      lappend faults [format "%s: %s at %s um, off the pin grid (%.3f + k %.3f um)" \
        $where $name $position $track_offset $track_pitch]
      continue
    }
    if {$position < 0 || $position > [dict get $edge_length $edge]} {
      lappend faults "$where: $name at $position um, beyond the $edge edge"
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
  switch $edge {
    west {set location [list 0.0 $position]}
    east {set location [list $die_width $position]}
    south {set location [list $position 0.0]}
    north {set location [list $position $die_height]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  puts $pin_order [format "%s %s %s %.3f" $name $edge $layer $position]
}
close $pin_order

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
foreach {names y} [list $north_pins $die_height $south_pins 0.0] {
  set start [expr {$die_width / 2 - ([llength $names] - 1) * $pin_pitch_north_south / 2}]
  set index 0
  foreach name $names {
    set x [snap [expr {$start + $index * $pin_pitch_north_south}] $track_offset $track_pitch]
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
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
puts $report [format "utilization_pct %.1f (spares included)" \
  [expr {100.0 * ($cell_area + $spare_area + $sram_area) / ($core_width * $core_height)}]]

close $report
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
