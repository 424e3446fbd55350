source flow/x12/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints_scan_free
source $platform_dir/fastroute.tcl

set report [open $build_dir/eco.rpt w]

# REPAIR ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts $report "# timing on extracted wires, before the ECO"
report_corner_slack $report
if {[run_hook repair_routed]} {
  puts $report "repaired on extracted wires and routed again"
} else {
  puts $report "no repair on extracted wires: no hook for it"
}

# THRESHOLD MIX
# Repair after routing swaps cells to SLVT, which took a layout closed at 625 ps from 22.7% at
# placement to 28.4% against the limit of 28%. Cells with 60 ps of setup slack or more go back to
# LVT in timed batches until 27.5% remain, each batch allowed 0.5 ps off the worst slack. A twin
# keeps the footprint, pins and wires.
lassign [recover_threshold_timed 27.5 60.0 200 0.5] cells slvt swapped undone floor
puts $report [format "slvt_recovery %d of %d SLVT cells back to LVT, %d swapped back, %d cells, floor %.1f ps" \
  $swapped $slvt $undone $cells $floor]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * ($slvt - $swapped) / $cells}]]
report_corner_slack $report

# CHAIN ENDS
# A register that loads under an enable and has no reset ($_DFFE_) can hold X long after reset,
# and at the end of a chain scan_out shows it in the functional mode. The tree's stitch pays no
# heed to that, and any change ahead of routing moves the whole layout, so a flop near the end of
# such a chain that has a reset or loads every cycle, and the most setup slack on its QN, which
# takes the tail's wire, moves to its end here. That moves three pins: the
# SI of the flop after it to the net before it, its own SI to the old last flop's QN, and the
# chain's tail to its QN. The chain file of the final database is written beside the tree's.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The load that carries a chain to its scan_out port, through buffers that serve it alone
proc eco_tail_load {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      error "chain ends: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || $loads != 1} {
      return $load
    }
    set load $input
    set net [$input getNet]
  }
}

set block [ord::get_db_block]
set chains {}
set order {}
set channel [open $build_dir/scan_chains.txt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    lappend order $chain
    dict set chains $chain header $line
    dict set chains $chain flops {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict with chains $chain {lappend flops $name}
  }
}
close $channel
if {![llength $order]} {
  error "chain ends: no chain in $build_dir/scan_chains.txt"
}

global_route -start_incremental
set swapped_ends {}
foreach chain $order {
  set flops [dict get $chains $chain flops]
  if {![string match {*$_DFFE_*} [lindex $flops end]]} {
    continue
  }
  # Of the last 32 flops, the one whose QN has the most setup slack, since that net takes the tail
  set index -1
  set best -1e9
  for {set candidate [expr {[llength $flops] - 2}]} {$candidate >= max(1, [llength $flops] - 33)} {incr candidate -1} {
    set name [lindex $flops $candidate]
    if {[string match {*$_DFFE_*} $name] || [string match {g_lane\[*} $name]} {
      continue
    }
    set slack [get_property [get_pins "$name/QN"] slack_max]
    if {$slack > $best} {
      set best $slack
      set index $candidate
    }
  }
  if {$index < 0 || $best < $setup_margin + 50.0} {
    error "chain ends: chain $chain has no flop near its end with a reset or a plain load and slack on its QN"
  }
  set moved [$block findInst [lindex $flops $index]]
  set next [$block findInst [lindex $flops $index+1]]
  set last [$block findInst [lindex $flops end]]
  set moved_si [$moved findITerm SI]
  set next_si [$next findITerm SI]
  set before [$moved_si getNet]
  set moved_out [[$moved findITerm QN] getNet]
  set last_out [[$last findITerm QN] getNet]
  if {[$next_si getNet] ne $moved_out} {
    error "chain ends: chain $chain is not stitched as scan_chains.txt gives it"
  }
  set tail [eco_tail_load $chain]
  if {[$tail getNet] ne $last_out} {
    error "chain ends: the tail of chain $chain is not on the QN of [$last getName]"
  }
  $next_si disconnect
  $next_si connect $before
  $moved_si disconnect
  $moved_si connect $last_out
  $tail disconnect
  $tail connect $moved_out
  dict set chains $chain flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  lappend swapped_ends [format "%s (%s, %d back, %.1f ps on QN)" $chain [$moved getName] \
    [expr {[llength $flops] - 1 - $index}] $best]
}
global_route -end_incremental
if {[llength $swapped_ends]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}
puts $report "chain_ends_moved [llength $swapped_ends]: [join $swapped_ends {, }]"

set channel [open $build_dir/final_scan_chains.txt w]
puts $channel "# chain clock length scan_in scan_out inversions, as scan_chains.txt after the ECO's chain ends"
foreach chain $order {
  puts $channel [dict get $chains $chain header]
  foreach name [dict get $chains $chain flops] {
    puts $channel "  $name"
  }
}
close $channel
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slack $report

# FILL
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
puts $report "final_violations [count_markers $build_dir/final_drc.rpt]"

# RESULTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# The final parasitics, timing and endpoints come from the final DEF in stages of their own
# (flow/extraction.tcl, flow/final_timing.tcl).
report_design_area
close $report
