source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $::env(ECO_START)/final.odb
set ::clock_tree_built 1
read_constraints_scan_free
source $platform_dir/fastroute.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $build_dir/eco.rpt w]

# QUERIES
# Registers keep the names that synthesis gave them, so each point of connection is found
# from a register and one of its pins.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# An input port reaches the logic through its buffer, whose output is taken.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name has no buffer of its own"
  }
  return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [microns [expr {$x / [llength $insts]}]] [microns [expr {$y / [llength $insts]}]]]
}

# NEW CELLS
# Each new cell is made at the centre of what it joins, and the legalizer moves only new cells.
set added {}
proc cell {name master location args} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot make $name of $master"
  }
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![string match *dbNet $net]} {
      error "cannot connect $name/$pin to '$net'"
    }
    $iterm connect $net
  }
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  return $net
}

# 1.0 CELLS STAY
# Every cell of 1.0 but the fillers is locked while the new ones are placed, and set back after.
set fill_pattern "FILLER*"
foreach inst [$block getInsts] {
  if {![string match $fill_pattern [[$inst getMaster] getName]]} {
    set status_of($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
follow_edits

# 1.0 ON EXTRACTED WIRES
# Extractions after the edit are selective, so every net is extracted once beforehand.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts $report "# timing on extracted wires, 1.0"
report_corner_slack $report

# POINTS OF CONNECTION
for {set bit 0} {$bit < 16} {incr bit} {
  set low($bit) [register "u_frame.counts\[$bit\]"]
  set low_n($bit) [pin_net $low($bit) QN]
  set low_snapshot($bit) [register "u_regs.u_core.snapshot\[$bit\]"]
  set rdata($bit) [register "u_regs.rdata_register\[[expr {$bit + 16}]\]"]
}
set saturated [register {u_frame.saturated[0]}]
set low_next_0 [pin_net $low(0) D]
set saturated_next [pin_net $saturated D]
set core_reset_n [pin_net [register u_core_reset.second_stage] QN]
set register_reset_n [pin_net [register u_reg_reset.second_stage] QN]
set status_clear_n [pin_net [register u_regs.status_clear] QN]
set snapshot_take [pin_net [register u_regs.u_core.u_snapshot_gate.u_cell] ENA]
set state_1_n [pin_net [register {u_regs.access_state[1]}] QN]
set status_ack_seen_n [pin_net [register u_regs.u_status_ack_sync.second_stage] QN]
set need_seen_n [pin_net [register u_regs.u_need_sync.second_stage] QN]
set write [port_net reg_we]
for {set bit 0} {$bit < 4} {incr bit} {
  set address($bit) [port_net "reg_addr\[$bit\]"]
}

set counter_place [centre [lmap bit [lsort -integer [array names low]] {set low($bit)}]]
set snapshot_place [centre [lmap bit [lsort -integer [array names low_snapshot]] {set low_snapshot($bit)}]]
set rdata_place [centre [lmap bit [lsort -integer [array names rdata]] {set rdata($bit)}]]
puts $report "counter_place $counter_place"
puts $report "snapshot_place $snapshot_place"
puts $report "rdata_place $rdata_place"

# FRAMES[31:16]
# The high half counts when the low half steps from 0xFFFF, which is when its bit 0 falls
# without a clear. A clear is the core reset or CLEAR_COUNTS in the snapshot cycle.
set flop SDFHx1_ASAP7_75t_L
for {set bit 0} {$bit < 16} {incr bit} {
  set high_n($bit) [net "u_frame.frames_high_n_$bit"]
  set high_next($bit) [net "u_frame.frames_high_next_$bit"]
  set high($bit) [cell "u_frame.frames_high\\\[$bit\\\]\$_SDFFE_PP0P_" $flop $counter_place \
    D $high_next($bit) QN $high_n($bit) \
    CLK [pin_net $low($bit) CLK] SE [pin_net $low($bit) SE]]
}

set status_clear [net u_frame.frames_status_clear]
set clear_counts_n [net u_frame.frames_clear_counts_n]
set not_cleared [net u_frame.frames_not_cleared]
cell u_frame.frames_status_clear_inv INVx1_ASAP7_75t_L $counter_place A $status_clear_n Y $status_clear
cell u_frame.frames_clear_counts_nand NAND2x1_ASAP7_75t_L $counter_place A $snapshot_take B $status_clear Y $clear_counts_n
cell u_frame.frames_not_cleared_and AND2x2_ASAP7_75t_L $counter_place A $clear_counts_n B $core_reset_n Y $not_cleared

# low half all ones, as a NOR of its inverted outputs
for {set group 0} {$group < 4} {incr group} {
  set low_group_n($group) [net "u_frame.frames_low_group_n_$group"]
  set base [expr {4 * $group}]
  cell "u_frame.frames_low_group_or_$group" OR4x1_ASAP7_75t_L $counter_place \
    A $low_n($base) B $low_n([expr {$base + 1}]) C $low_n([expr {$base + 2}]) D $low_n([expr {$base + 3}]) \
    Y $low_group_n($group)
}
set low_full_n [net u_frame.frames_low_full_n]
cell u_frame.frames_low_full_or OR4x1_ASAP7_75t_L $counter_place \
  A $low_group_n(0) B $low_group_n(1) C $low_group_n(2) D $low_group_n(3) Y $low_full_n

# The low half wraps when it is full and its bit 0 falls. That next-state net is the latest
# signal here, so it only selects between two next states formed beforehand.
set wrap [net u_frame.frames_wrap]
set wrap_n [net u_frame.frames_wrap_n]
cell u_frame.frames_wrap_nor NOR2x1_ASAP7_75t_L $counter_place A $low_full_n B $low_next_0 Y $wrap
cell u_frame.frames_wrap_or OR2x2_ASAP7_75t_L $counter_place A $low_full_n B $low_next_0 Y $wrap_n

# high bits below each bit not all ones, inverted, in groups of four
set below_n(1) $high_n(0)
foreach {bit master pins} {
  2 OR2x2_ASAP7_75t_L {0 1}
  3 OR3x1_ASAP7_75t_L {0 1 2}
  4 OR4x1_ASAP7_75t_L {0 1 2 3}
} {
  set below_n($bit) [net "u_frame.frames_below_n_$bit"]
  set connections {}
  foreach pin {A B C D} source $pins {
    if {$source ne ""} {
      lappend connections $pin $high_n($source)
    }
  }
  cell "u_frame.frames_below_or_$bit" $master $counter_place {*}$connections Y $below_n($bit)
}
for {set base 4} {$base < 16} {incr base 4} {
  foreach {offset master} {1 OR2x2_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 3 OR4x1_ASAP7_75t_L 4 OR5x1_ASAP7_75t_L} {
    set bit [expr {$base + $offset}]
    set below_n($bit) [net "u_frame.frames_below_n_$bit"]
    set connections [list A $below_n($base)]
    foreach pin {B C D E} source [lrange [list $base [expr {$base + 1}] [expr {$base + 2}] [expr {$base + 3}]] 0 [expr {$offset - 1}]] {
      if {$source ne ""} {
        lappend connections $pin $high_n($source)
      }
    }
    cell "u_frame.frames_below_or_$bit" $master $counter_place {*}$connections Y $below_n($bit)
  }
}
set high_full_n $below_n(16)

# next state of each high bit, kept or stepped, and cleared on a clear
set cleared [net u_frame.frames_cleared]
cell u_frame.frames_cleared_inv INVx1_ASAP7_75t_L $counter_place A $not_cleared Y $cleared
for {set bit 0} {$bit < 16} {incr bit} {
  set kept [net "u_frame.frames_kept_$bit"]
  set stepped [net "u_frame.frames_stepped_$bit"]
  cell "u_frame.frames_kept_nor_$bit" NOR2x1_ASAP7_75t_L $counter_place A $high_n($bit) B $cleared Y $kept
  if {$bit == 0} {
    cell "u_frame.frames_stepped_and_$bit" AND2x2_ASAP7_75t_L $counter_place A $high_n($bit) B $not_cleared Y $stepped
  } else {
    set toggled [net "u_frame.frames_toggled_$bit"]
    cell "u_frame.frames_toggle_xor_$bit" XOR2x1_ASAP7_75t_L $counter_place A $high_n($bit) B $below_n($bit) Y $toggled
    cell "u_frame.frames_stepped_and_$bit" AND2x2_ASAP7_75t_L $counter_place A $toggled B $not_cleared Y $stepped
  }
  cell "u_frame.frames_next_ao_$bit" AO22x1_ASAP7_75t_L $counter_place \
    A1 $wrap A2 $stepped B1 $wrap_n B2 $kept Y $high_next($bit)
}

# SATURATION AT 0xFFFFFFFF
# The flag is now set only when the high half is all ones too. Its 1.0 next state is kept, and
# the step that counts is cut off unless the high half is full: counting shows as a change of
# bit 0 of the low half.
set counting [net u_frame.frames_counting]
set saturation_allowed [net u_frame.frames_saturation_allowed]
set saturated_next_eco [net u_frame.frames_saturated_next]
cell u_frame.frames_counting_xnor XNOR2x1_ASAP7_75t_L $counter_place A $low_next_0 B $low_n(0) Y $counting
cell u_frame.frames_saturation_nand NAND2x1_ASAP7_75t_L $counter_place A $high_full_n B $counting Y $saturation_allowed
set saturated_d [$saturated findITerm D]
$saturated_d disconnect
cell u_frame.frames_saturated_and AND2x2_ASAP7_75t_L $counter_place \
  A $saturated_next B $saturation_allowed Y $saturated_next_eco
$saturated_d connect $saturated_next_eco

# SNAPSHOT OF FRAMES[31:16]
# Taken on the gated clock of the low half's snapshot, so both halves come from one edge.
for {set bit 0} {$bit < 16} {incr bit} {
  set high_value [net "u_regs.u_core.frames_high_value_$bit"]
  set held_n($bit) [net "u_regs.u_core.frames_high_snapshot_n_$bit"]
  cell "u_regs.u_core.frames_high_value_inv_$bit" INVx1_ASAP7_75t_L $snapshot_place A $high_n($bit) Y $high_value
  set held($bit) [cell "u_regs.u_core.frames_high_snapshot\\\[$bit\\\]\$_DFF_P_" $flop $snapshot_place \
    D $high_value QN $held_n($bit) \
    CLK [pin_net $low_snapshot($bit) CLK] SE [pin_net $low_snapshot($bit) SE]]
}

# READ DATA OF 0x10
# FRAMES[31:16] joins the answer of a status read, in the state that answers from the snapshot,
# when the low four bits of reg_addr select FRAMES. The 1.0 read data holds zero there, so each
# bit is an OR with it.
set address_low [net u_regs.frames_address_low]
set answering_n [net u_regs.frames_answering_n]
set address_match [net u_regs.frames_address_match]
set frames_read [net u_regs.frames_read]
cell u_regs.frames_address_low_or OR4x1_ASAP7_75t_L $rdata_place \
  A $address(3) B $address(2) C $address(1) D $address(0) Y $address_low
cell u_regs.frames_answering_or OR3x1_ASAP7_75t_L $rdata_place \
  A $state_1_n B $status_ack_seen_n C $write Y $answering_n
cell u_regs.frames_address_match_nor NOR2x1_ASAP7_75t_L $rdata_place A $address_low B $answering_n Y $address_match
cell u_regs.frames_read_and AND3x1_ASAP7_75t_L $rdata_place \
  A $address_match B $need_seen_n C $register_reset_n Y $frames_read
for {set bit 0} {$bit < 16} {incr bit} {
  set held_value [net "u_regs.frames_held_value_$bit"]
  set answer [net "u_regs.frames_answer_[expr {$bit + 16}]"]
  set data_pin [$rdata($bit) findITerm D]
  set answer_1_0 [$data_pin getNet]
  $data_pin disconnect
  cell "u_regs.frames_held_inv_$bit" INVx1_ASAP7_75t_L $rdata_place A $held_n($bit) Y $held_value
  cell "u_regs.frames_answer_ao_$bit" AO21x1_ASAP7_75t_L $rdata_place \
    A1 $frames_read A2 $held_value B $answer_1_0 Y $answer
  $data_pin connect $answer
}
puts $report "cells_made [llength $added]"

# SCAN
# Each group of new flops joins the chain of the 1.0 flop it sits beside, just ahead of it,
# on that flop's scan enable.
proc join_chain {flops before} {
  set si [$before findITerm SI]
  set net [$si getNet]
  $si disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $si connect $net
}
join_chain [lmap bit [lsort -integer [array names high]] {set high($bit)}] $low(15)
join_chain [lmap bit [lsort -integer [array names held]] {set held($bit)}] $low_snapshot(15)

# That makes two chains 16 flops longer. 1.0 cut the clk chains one after the other from one
# order along the clock tree, so they are cut again from the same order at equal lengths. Only
# the links at the cuts change, and the others keep their hold buffers. A chain still must not
# end on a synchronizer's first stage.
source flow/scan_restitch.tcl
set clk_chains 15
set order {}
set heads {}
set tails {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lassign [restitch_trace_chain $chain] head flops
  lappend heads $head
  lappend tails [restitch_tail_load $chain]
  set previous "head $chain"
  foreach inst $flops {
    set before($inst) $previous
    set previous $inst
  }
  set last($chain) $previous
  lappend order {*}$flops
}
set domain_of {}
foreach inst $order {
  dict set domain_of $inst clk
}
set first [restitch_first_stages $domain_of]
set ::restitch_touched {}
set recut_nets {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {[llength $order] / $clk_chains + ($chain < [llength $order] % $clk_chains)}]
  set flops [restitch_keep_end_clear [lrange $order $start [expr {$start + $length - 1}]] $first]
  set previous "head $chain"
  foreach inst $flops {
    if {$before($inst) ne $previous} {
      if {$previous eq "head $chain"} {
        restitch_connect [$inst findITerm SI] [lindex $heads $chain]
      } else {
        restitch_connect [$inst findITerm SI] [[$previous findITerm QN] getNet]
      }
      lappend recut_nets [[$inst findITerm SI] getNet]
    }
    set previous $inst
  }
  if {$last($chain) ne $previous} {
    restitch_connect [lindex $tails $chain] [[$previous findITerm QN] getNet]
    lappend recut_nets [[lindex $tails $chain] getNet]
  }
  incr start $length
}
puts $report "scan_links_changed [llength [lsort -unique $::restitch_touched]]"

# PLACE AND ROUTE THE CHANGE
# From here on 1.0's cells are untouchable, and so are its nets but those that the change
# joins, so that repair sizes and buffers only the logic of the change and the nets it loads.
foreach inst [array names status_of] {
  $inst setDoNotTouch 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set joined([$iterm getNet]) 1
    }
  }
}
foreach net [concat $recut_nets $::restitch_touched] {
  set joined($net) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![info exists joined($net)] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts $report "nets_joined [array size joined]"
set edits [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
puts $report "follow_edits $edits"
puts $report "# timing on extracted wires, after the edit"
report_corner_slack $report

# REPAIR ON EXTRACTED WIRES
if {[run_hook repair_routed]} {
  puts $report "repaired on extracted wires and routed again"
} else {
  puts $report "no repair on extracted wires: no hook for it"
}
foreach inst [array names status_of] {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status_of($inst)
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
puts $report "final_violations [count_markers $build_dir/final_drc.rpt]"

# SCAN CHAINS
# Traced again from each scan_in, with the clock of each chain as 1.0 gives it.
source flow/scan_restitch.tcl
set start_chains [open $::env(ECO_START)/scan_chains.txt r]
foreach line [split [read $start_chains] "\n"] {
  if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    set chain_clock($chain) $clock
  }
}
close $start_chains
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out inversions"
puts $chain_file "# Flops in shift order from scan_in. QN drives the next SI, and a bit reaching scan_out has"
puts $chain_file "# been inverted once per flop. An odd length delivers the complement of what was shifted in."
foreach chain [lsort -integer [array names chain_clock]] {
  lassign [restitch_trace_chain $chain] head flops
  set length [llength $flops]
  puts $chain_file "chain $chain $chain_clock($chain) $length scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach inst $flops {
    puts $chain_file "  [string map {\\ ""} [$inst getName]]"
  }
  puts $report "scan_chain $chain $length"
}
close $chain_file

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts $report "# timing on extracted wires, after the ECO"
report_corner_slack $report
report_design_area

# ENDPOINTS FOR CORRELATION
# Hundreds of hold endpoints sit at the flow's margin of 10 ps, so the hold list reaches further
# than 1.0's, to reach the heads and tails of the new cuts too.
proc write_endpoints {path side corner count} {
  set out [open $path w]
  puts $out "# endpoint slack_ps, $side at $corner, worst $count endpoints"
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $out
}
write_endpoints $build_dir/final_setup_slow.txt max slow 1000
write_endpoints $build_dir/final_hold_fast.txt min fast 20000

foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
close $report
