source flow/settings.tcl
set_thread_count $thread_count

# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corners $corner]] {
  read_liberty $lib
}
read_db $build_dir/route.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# A timing model counts the clock port's driving cell into every arc, so the views are written
# from a copy of the functional SDC without its set_driving_cell lines.
set source [open $sdc_file r]
set view_sdc [open $views_dir/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $views_dir/view_$corner.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS AND TIMING MODEL
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/santolina_svr_$corner.spef
write_timing_model -library_name santolina_svr_$corner $views_dir/santolina_svr_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/santolina_svr.lef
  write_verilog $views_dir/santolina_svr.v
  file copy -force constraints/func.sdc $views_dir/santolina_svr_func.sdc
  file copy -force constraints/shift.sdc $views_dir/santolina_svr_shift.sdc
}
