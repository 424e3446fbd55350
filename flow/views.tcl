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
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# PARASITICS
# The timer sees an extraction only once its SPEF is read back, and the constraints below
# take their reference register from timing on these wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/santolina_svr_$corner.spef
read_spef $views_dir/santolina_svr_$corner.spef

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

# PORT TIMING
set report [open $build_dir/views_$corner.rpt w]
set means {}
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  lappend means [format "%s %.1f ps" $clock $mean]
  puts $report [format "mean_arrival_ps %s %.1f" $clock $mean]
}
foreach {side ports} {-from stk_* -to fec_*} {
  set paths [find_timing_paths $side [get_ports $ports] -path_delay max -group_path_count 1]
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  puts $report [format "setup_slack_ps %s %.1f %s" $ports [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# ARCS ON THE SRAM
# The SRAM has one typical view, so every arc and the minimum period that rest on it are noted
# in the model as estimates.
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [$inst getName]
    set sram_master [[$inst getMaster] getName]
  }
}
set sram_cells [get_cells $sram_names]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set resting {}
foreach path [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay max \
                -group_path_count 10000 -endpoint_path_count 1] {
  lappend resting [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay max \
                -group_path_count 10000 -endpoint_path_count 1] {
  lappend resting [get_full_name [get_property $path endpoint]]
}
set resting [lsort -unique $resting]
set worst 1e9
foreach path [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
set sram_worst 1e9
foreach ends [list [list -through $sram_outputs] [list -to $sram_inputs]] {
  foreach path [find_timing_paths {*}$ends -path_delay max -group_path_count 1] {
    set sram_worst [expr {min($sram_worst, [get_property $path slack])}]
  }
}
set on_sram {}
if {[llength $resting]} {
  lappend on_sram "the arcs of [join $resting {, }]"
}
if {$sram_worst <= $worst + 0.01} {
  lappend on_sram "the minimum period of clk"
}
if {[llength $on_sram]} {
  set estimates "it carries [join $on_sram { and }]"
} else {
  set estimates [format "no port arc passes through it, and the minimum period of clk does not rest on\
    it (the worst path of clk has %.1f ps of slack, the worst through an SRAM %.1f ps)" $worst $sram_worst]
}
puts $report "sram_estimates $estimates"
close $report

# TIMING MODEL
set note "Figures that rest on $sram_master, whose only Liberty view is typical and is used at\
  both corners with a 10% derate, are estimates: $estimates. Port budgets count from the mean clock\
  arrival at the registers: [join $means {, }] at this corner."
set lib_path $views_dir/santolina_svr_$corner.lib
write_timing_model -library_name santolina_svr_$corner $lib_path
set channel [open $lib_path r]
set text [read $channel]
close $channel
set note [string map {\\ \\\\ & \\&} $note]
if {[regsub {\n  comment : "";\n} $text "\n  comment : \"$note\";\n" text] != 1} {
  error "$lib_path has no empty library comment to take the note"
}
set channel [open $lib_path w]
puts -nonewline $channel $text
close $channel

# ABSTRACT, NETLIST AND CONSTRAINTS
# The abstract writer also blocks the threshold implants, which the level above neither routes
# nor reads, so obstructions are kept on the routing layers alone.
if {$corner eq "slow"} {
  set routing_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set lef_path $views_dir/santolina_svr.lef
  write_abstract_lef $lef_path
  set channel [open $lef_path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set obstruction 0
  set keep 1
  foreach line $lines {
    set word ""
    set name ""
    regexp {^\s*([^\s;]+)\s*([^\s;]*)} $line -> word name
    if {$word eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $word eq "END"} {
      set obstruction 0
      set keep 1
    } elseif {$obstruction && $word eq "LAYER"} {
      set keep [expr {$name in $routing_layers}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel

  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/santolina_svr.v
  file copy -force constraints/func.sdc $views_dir/santolina_svr_func.sdc
  file copy -force constraints/shift.sdc $views_dir/santolina_svr_shift.sdc
}
