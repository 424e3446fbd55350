source flow/settings.tcl
set_thread_count $thread_count

# FINAL DATABASE OF THE ECO
# The spliced DEF holds 1.2's wiring, cut where pins left their nets, and the wiring of the change.
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DIR)/spliced.def
set block [ord::get_db_block]
set report [open $build_dir/eco.rpt w]

check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
puts $report "final_violations [count_markers $build_dir/final_drc.rpt]"

# SCAN CHAINS
# Traced again from each scan_in, with 1.2's clock of each chain. A spare flop counts once it is
# on a chain, that is once its scan enable has left the tie net of its group.
source flow/scan_restitch.tcl
proc restitch_is_flop {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  if {![string match spare_* [$inst getName]]} {
    return 1
  }
  set enable [[$inst findITerm SE] getNet]
  return [expr {$enable ne "NULL" && ![string match spare_g*_low* [$enable getName]]}]
}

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
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
report_design_area
close $report
