source flow/lane/settings.tcl
set_thread_count $thread_count

read_design $build_dir/synth.v
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build_dir/floorplan.rpt w]

# AREAS
# Flops count at the area of their scan twins, which replace them below.
array set twin_area {}
foreach {plain scan} $flop_scan_twins {
  set twin_area($plain) [master_area [$db findMaster $scan]]
}
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[info exists twin_area([$master getName])]} {
    set area $twin_area([$master getName])
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

# OUTLINE
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]
if {abs($die_height / $row_height - round($die_height / $row_height)) > 1e-6 ||
    abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
  error "the lane outline of $die_width by $die_height um is off the row and site grid"
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/make_tracks.tcl
run_hook after_tracks

set die_area [expr {$die_width * $die_height}]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "rows %d" [llength [$block getRows]]]
puts $report [format "cells %d flops %d" $cells $flops]
puts $report [format "cell_area_um2 %.1f (flops at scan-flop area)" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $die_area}]]

# SCAN FLOPS
source flow/scan_swap.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER
source flow/lane/pdn.tcl

# PINS
# All signal pins stand on the west edge on M4, two tracks apart and centred, from south to north in the
# order of the buses below, each bus from bit 0 up. The clock and scan pins fall at mid-height, between the
# front's inputs and the phase estimator's ports.
set pin_buses {
  lane_data data_valid in_valid coef ring_low ring_high
  clk rst scan_en scan_in scan_out
  c2 c3 flip_term fourth window_sum theta unwrapped soft_field
}
set bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bits $bus [list $bit $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set pin_names {}
foreach bus $pin_buses {
  if {![dict exists $bits $bus]} {
    error "no port $bus in the netlist"
  }
  foreach item [lsort -integer -index 0 [dict get $bits $bus]] {
    lappend pin_names [lindex $item 1]
  }
  dict unset bits $bus
}
if {[dict size $bits]} {
  error "ports in no pin group: [dict keys $bits]"
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set span [expr {([llength $pin_names] - 1) * $pin_pitch}]
if {$span > $die_height} {
  error [format "%d pins at %.3f um need %.3f um of the %.3f um edge" [llength $pin_names] $pin_pitch $span $die_height]
}
set start [snap [expr {($die_height - $span) / 2}] $track_offset $track_pitch]
set pin_order [open $build_dir/pin_order.txt w]
set index 0
foreach name $pin_names {
  set y [expr {$start + $index * $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list 0.0 $y] -force_to_die_boundary
  puts $pin_order [format "%s west %s %.3f" $name $pin_layer $y]
  incr index
}
close $pin_order
puts $report [format "pins %d on the west edge, %s, y %.3f to %.3f" [llength $pin_names] $pin_layer $start \
  [expr {$start + $span}]]

# SPARES
# The main line's groups and placement, with the lane's plan: the whole outline is one region.
set plan [open $build_dir/regions.tcl w]
puts $plan [format "set plan_regions {lane {0.000 0.000 %.3f %.3f}}" $die_width $die_height]
close $plan
proc read_spare_plan {} [string map {flow/spares.txt flow/lane/spares.txt} [info body read_spare_plan]]
source flow/spares.tcl
puts $report [format "utilization_pct %.1f (spares included)" [expr {100.0 * ($cell_area + $spare_area) / $die_area}]]

close $report
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
