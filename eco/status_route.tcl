source flow/settings.tcl
set_thread_count $thread_count

# SCRATCH SESSION
# Read from the stripped DEF. Every wired net that the change leaves alone becomes a special net
# with its shapes as special wires, so the router sees them as fixed and routes only the change.
foreach lef $lef_files {
  read_lef $lef
}
set edit_dir $::env(ECO_EDIT_DIR)
read_def $edit_dir/stripped.def
set block [ord::get_db_block]

set channel [open $edit_dir/route_nets.txt r]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set routed($net) 1
}
close $channel

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [info exists routed($net)]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held, nets to route [array size routed]"

# ROUTE
# Signals of the change on the layers that its masks allow.
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
source $platform_dir/fastroute.tcl
set_routing_layers -signal $bottom-$top
set start [clock seconds]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
  -output_drc $edit_dir/route_drc.rpt
puts "route_seconds [expr {[clock seconds] - $start}]"

write_def $edit_dir/routed.def
