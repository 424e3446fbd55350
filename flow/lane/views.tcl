source flow/lane/settings.tcl
source flow/lane/abstract.tcl
set_thread_count $thread_count

# One corner a session, because with several loaded the fast view takes the slow corner's clock-to-output
# and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lef $lef_files {
  read_lef $lef
}
# The typical view serves the top's power and its typical corner, whose cells the kit gives as TT.
set view_processes [dict merge $corners {typical TT}]
foreach lib [corner_lib_files [dict get $view_processes $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# PARASITICS
# ASAP7 has one rules set, so both corners hand off the final extraction.
file copy -force $build_dir/final.spef $views_dir/svr_lane_x12_$corner.spef
read_spef $views_dir/svr_lane_x12_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# A timing model counts the clock port's driving cell into every arc, so the views are written from a copy
# of the functional SDC without its set_driving_cell lines.
set source [open $sdc_file r]
set view_sdc [open $build_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
run_hook view_timing

# PORT TIMING
set report [open $build_dir/views_$corner.rpt w]
puts $report [format "period_ps clk %.3f" [get_property [get_clocks clk] period]]
set mean [mean_clock_arrival clk]
puts $report [format "mean_arrival_ps clk %.1f" $mean]
set worst 1e9
foreach path [find_timing_paths -from [get_clocks clk] -to [all_registers -data_pins -clock clk] -path_delay max \
                -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
puts $report [format "clk_setup_slack_ps %.1f" $worst]
close $report

# TIMING MODEL
set lib_path $views_dir/svr_lane_x12_$corner.lib
write_timing_model -library_name svr_lane_x12_$corner $lib_path
set note [format "Port budgets count from the mean clock arrival at the lane's registers, %.1f ps at this corner\
  from the clk pin." $mean]
set channel [open $lib_path r]
set text [read $channel]
close $channel
if {[regsub {\n  comment : "";\n} $text "\n  comment : \"$note\";\n" text] != 1} {
  error "$lib_path has no empty library comment to take the note"
}
set channel [open $lib_path w]
puts -nonewline $channel $text
close $channel

# ABSTRACT AND NETLIST
# Shapes are written as they are within 1 um of the edge, where the pins are, and the interior is closed.
if {$corner eq "slow"} {
  set lef_path $views_dir/svr_lane_x12.lef
  set ::abstract_path $lef_path
  if {![run_hook write_abstract]} {
    write_abstract_lef -bloat_occupied_layers $lef_path
  }
  lassign [pin_window_shapes [ord::get_db_block]] extensions blockers pockets cuts
  lassign [clean_lane_abstract $lef_path $extensions $blockers $pockets $cuts] cut signal_shapes supply_shapes \
    joined blocked pocket_count cut_blocked
  puts "abstract: $cut obstructions cut round $signal_shapes signal pin shapes and $supply_shapes supply pin shapes,\
    $joined shapes of the pins' own nets joined to their ports, $blocked of other nets kept as obstructions,\
    $pocket_count pockets ahead of own wires cut at a window's edge, $cut_blocked cuts kept as obstructions,\
    $::own_cuts_left_out own cuts across a window's edge left out"
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/svr_lane_x12.v
  file copy -force $build_dir/final_scan_chains.txt $views_dir/scan_chains.txt
}
