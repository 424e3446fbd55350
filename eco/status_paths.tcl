source flow/settings.tcl
set_thread_count $thread_count

# NEW PATHS OF THE ECO, ONE CORNER A SESSION
# Setup at the slow corner and hold at the fast one, on every path that ends at an input the change
# joined or starts at a flop it used, with the clock arrival at both ends.
set corner $::env(FINAL_CORNER)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corners $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints_scan_free

set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set out [open $build_dir/eco_paths_$corner.txt w]
puts $out "# $check at $corner: end or start, worst slack_ps, startpoint, endpoint, clock arrival_ps at start and end"

proc clock_arrival {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK"]
  if {$clock_pin eq ""} {
    return "-"
  }
  with_output_to_variable result [list report_arrival -digits 1 [lindex $clock_pin 0]]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $result -> early late]} {
    return [format "%.1f" [expr {($early + $late) / 2.0}]]
  }
  return "-"
}

proc report_worst {out label args} {
  if {[catch {find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args} ends]} {
    error "$label $args: $ends"
  }
  if {![llength $ends]} {
    puts $out [format "%-12s %-44s none" $label ""]
    return
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  puts $out [format "%-12s %8.1f %s %s %s %s" $label [get_property $end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin] [clock_arrival $start_pin] [clock_arrival $end_pin]]
}

set used [split [string trim [read [open $::env(ECO_EDIT_DIR)/spares_used.txt r]]] "\n"]
foreach name $used {
  set cell [get_cells $name]
  if {[string match SDFH* [get_property $cell ref_name]]} {
    report_worst $out end -to [get_pins $name/D]
    report_worst $out start -from [get_pins $name/CLK]
  }
}
foreach name {u_regs.rdata_register[2]$_SDFF_PP0_ u_regs.rdata_register[3]$_SDFF_PP0_ u_regs.rdata_register[8]$_SDFF_PP0_} {
  report_worst $out end -to [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
}
close $out
