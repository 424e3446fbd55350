source flow/lane/settings.tcl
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
lane_routing_layers

set block [ord::get_db_block]
set report [open $build_dir/place.rpt w]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $build_dir/placed_global.odb

# SCAN CHAIN
source flow/lane/scan_stitch.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
if {![run_hook repair_design]} {
  repair_design
}

# Nets between a port and its buffer are held from here on. Rebuilt logic was otherwise tied straight
# to a port (window_sum[22] in one run), which sign-off's port check refuses.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts $report "port_nets_held $held_ports"
detailed_placement
check_placement

# SETUP REPAIR
estimate_parasitics -placement
puts $report [format "setup_wns_before_repair_ps %.1f" [sta::worst_slack -max]]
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
report_utilization $report placed
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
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
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $report [format "slvt_cells %d of %d (%.1f%%, limit 28%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

foreach net {VDD VSS} {
  check_power_grid -net $net
}
close $report
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
