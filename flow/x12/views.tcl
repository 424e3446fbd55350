source flow/x12/settings.tcl
set_thread_count $thread_count

# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set views_name views
if {[info exists ::env(VIEWS_NAME)]} {
  set views_name $::env(VIEWS_NAME)
}
set views_dir $build_dir/$views_name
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
# The final extraction (flow/extraction.tcl) is sign-off's, and ASAP7 has one rules set, so both
# corners hand off the same file. It is read before the constraints below, which take their
# reference register from timing on these wires.
file copy -force $build_dir/final.spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# A timing model counts the clock port's driving cell into every arc, so the views are written
# from a copy of the functional SDC without its set_driving_cell lines.
set source [open $sdc_file r]
set view_sdc [open $build_dir/${views_name}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $build_dir/${views_name}_$corner.sdc
set_propagated_clock [all_clocks]

# This is the one session of the flow that holds scan_en at 0, and the layout tool's own timing
# terms that only show there are turned off in a hook, so that the model is timed as sign-off
# times the functional mode.
run_hook view_timing

# PORT TIMING
set report [open $build_dir/${views_name}_$corner.rpt w]
puts $report [format "period_ps clk %.3f" [get_property [get_clocks clk] period]]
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
  if {[[$inst getMaster] getName] eq $sram_master} {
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
# The worst clk path into a register, as sign-off's register endpoints give it. Port paths count
# from a reference register that this session picks without port drivers, so they are left to the
# read at the level above.
set worst 1e9
foreach path [find_timing_paths -from [get_clocks clk] -to [all_registers -data_pins -clock clk] -path_delay max \
                -group_path_count 1] {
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
puts $report [format "clk_setup_slack_ps %.1f" $worst]
puts $report "sram_estimates $estimates"
close $report

# TIMING MODEL
set note "Figures that rest on $sram_master, whose only Liberty view is typical and is used at\
  both corners with a 10% derate, are estimates: $estimates. Port budgets count from the mean clock\
  arrival at the registers: [join $means {, }] at this corner."
set lib_path $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_path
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
# nor reads, so obstructions are kept on the routing layers alone. It grows and merges the shapes
# it blocks, the pins' own wires among them, so that 375 of the 393 signal pins of the first 1.2
# views lay under an obstruction of their layer and the router at the level above found no access
# point. The shapes are therefore written as they are within 1 um of the edge, where the pins are
# (a hook, as the plain command has no such option), and the pin's own wire, which overlaps or touches the pin on its layer, is cut back to the pin's
# end-of-line keep-out. Other nets' wires stay as drawn. The supply straps on M7, where the chip's
# redistribution layer lands, are cut out of the closed interior as they are.
proc cut_rect {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$wy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $wy0]
  }
  if {$wy1 < $y1} {
    lappend pieces [list $x0 $wy1 $x1 $y1]
  }
  set low [expr {max($y0, $wy0)}]
  set high [expr {min($y1, $wy1)}]
  if {$wx0 > $x0} {
    lappend pieces [list $x0 $low $wx0 $high]
  }
  if {$wx1 < $x1} {
    lappend pieces [list $wx1 $low $x1 $high]
  }
  return $pieces
}

if {$corner eq "slow"} {
  set routing_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set lef_path $views_dir/$design.lef
  set ::abstract_path $lef_path
  if {![run_hook write_abstract]} {
    write_abstract_lef $lef_path
  }
  set channel [open $lef_path r]
  set lines [split [read $channel] "\n"]
  close $channel

  set pin_keepout 0.05
  set windows {}
  set signal 0
  set supply_shapes 0
  foreach line $lines {
    set word ""
    set name ""
    regexp {^\s*([^\s;]+)\s*([^\s;]*)} $line -> word name
    if {$word eq "PIN"} {
      set signal 1
    } elseif {$word eq "USE"} {
      set signal [expr {$name ni {POWER GROUND}}]
    } elseif {$word eq "OBS"} {
      break
    } elseif {$word eq "LAYER"} {
      set pin_layer $name
    } elseif {$word eq "RECT" && $signal} {
      lassign [lrange [regexp -all -inline {[-\d.]+} $line] 0 3] x0 y0 x1 y1
      dict lappend windows $pin_layer [list [list $x0 $y0 $x1 $y1] [list [expr {$x0 - $pin_keepout}] \
        [expr {$y0 - $pin_keepout}] [expr {$x1 + $pin_keepout}] [expr {$y1 + $pin_keepout}]]]
    } elseif {$word eq "RECT"} {
      set shape [lrange [regexp -all -inline {[-\d.]+} $line] 0 3]
      dict lappend windows $pin_layer [list $shape $shape]
      incr supply_shapes
    }
  }

  set kept {}
  set obstruction 0
  set keep 1
  set cut 0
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
      set layer $name
    } elseif {$obstruction && $keep && $word eq "RECT" && [dict exists $windows $layer]} {
      set rect [lrange [regexp -all -inline {[-\d.]+} $line] 0 3]
      lassign $rect x0 y0 x1 y1
      set pieces [list $rect]
      foreach pair [dict get $windows $layer] {
        lassign $pair pin window
        lassign $pin px0 py0 px1 py1
        if {$px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0} {
          set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $window}]]
        }
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne $rect} {
        incr cut
      }
      foreach piece $pieces {
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
      }
      continue
    }
    if {$keep} {
      lappend kept $line
    }
  }
  puts "abstract: $cut obstructions cut round [expr {[llength [concat {*}[dict values $windows]]] - $supply_shapes}]\
    signal pin shapes and $supply_shapes supply pin shapes"
  set channel [open $lef_path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel

  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/$design.v
}

# SDC VIEWS
# The mode files source the sign-off helper and read the environment, and the level above has
# neither. Each file is therefore run in a safe interpreter, whose SDC commands write themselves
# out as plain lines, with every object query checked against this design and each reference pin
# picked by the helper in this session. Port drivers and case analysis are applied here as well,
# because the driver on clk moves the pick. The interpreter's env holds CORE_PERIOD_PS alone, so
# that the written period and bounds are this session's speed grade and not the SDC's default.
proc sdc_word {word} {
  if {[dict exists $::sdc_objects $word]} {
    return [dict get $::sdc_objects $word text]
  }
  if {[regexp {^[-\w.*/]+$} $word]} {
    return $word
  }
  return [list $word]
}

proc sdc_object {text objects} {
  set handle sdc_object_[dict size $::sdc_objects]
  dict set ::sdc_objects $handle [dict create text $text objects $objects]
  return $handle
}

proc sdc_note {text} {
  lappend ::sdc_lines $text
}

proc sdc_command {command args} {
  lappend ::sdc_lines [join [concat $command [lmap word $args {sdc_word $word}]]]
  if {$command in {set_case_analysis set_driving_cell set_input_transition}} {
    set session_args {}
    foreach word $args {
      if {[dict exists $::sdc_objects $word]} {
        lappend session_args [dict get $::sdc_objects $word objects]
      } else {
        lappend session_args $word
      }
    }
    $command {*}$session_args
  }
}

# A bus with every bit in the list is written as name[*]
proc sdc_port_patterns {ports} {
  set widths {}
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
      dict incr widths $base
    }
  }
  set bits {}
  set patterns {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base names} $bits {
    if {[llength $names] == [dict get $widths $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$names
    }
  }
  return [lsort $patterns]
}

proc sdc_query {command args} {
  foreach word $args {
    if {[dict exists $::sdc_objects $word]} {
      error "$command of other objects cannot be written plainly"
    }
  }
  if {[string match all_* $command]} {
    set objects [$command {*}$args]
    if {![llength $args]} {
      return [sdc_object "\[$command\]" $objects]
    }
    if {$command eq "all_clocks"} {
      error "all_clocks $args: only the plain query is written"
    }
    # Options such as all_inputs -no_clocks are not in every reader's SDC, so the ports are listed.
    return [sdc_object "\[get_ports [sdc_word [join [sdc_port_patterns $objects]]]\]" $objects]
  }
  if {[llength [lsearch -all -glob $args -*]]} {
    error "$command $args: only plain patterns are written"
  }
  set patterns [concat {*}$args]
  foreach pattern $patterns {
    if {![llength [$command -quiet $pattern]]} {
      error "$command $pattern matches nothing in $::design"
    }
  }
  return [sdc_object "\[$command [sdc_word [join $patterns]]\]" [$command $patterns]]
}

proc sdc_reference {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin"
  }
  set pin [lindex $words $at+1]
  if {![llength $::sdc_referenced]} {
    sdc_note "set_propagated_clock \[all_clocks\]"
  }
  lappend ::sdc_referenced $clock
  sdc_note [format "# %s counts from the register nearest its mean arrival at %s, %.1f ps with the drivers above" \
    $clock $::sdc_corner [mean_clock_arrival $clock]]
  lset words $at+1 [sdc_object "\[get_pins [sdc_word [get_full_name $pin]]\]" $pin]
  return $words
}

proc sdc_source {path} {
  if {[file normalize $path] ne [file normalize $::sdc_helper]} {
    error "source $path cannot go into a view"
  }
}

if {$corner eq "slow"} {
  set sdc_helper /opt/signoff/sdc.tcl
  if {[info commands at_mean_arrival] eq ""} {
    source $sdc_helper
  }
  set sdc_corner [dict get $corners $corner]
  set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
  }
  foreach mode {func shift} {
    set sdc_objects {}
    set sdc_lines [list "# $design, $mode mode: constraints/$mode.sdc with its clock references resolved" ""]
    set sdc_referenced {}

    # Comments between commands are kept, those inside a body are dropped.
    set channel [open constraints/$mode.sdc r]
    set script ""
    set statement ""
    foreach line [split [read $channel] "\n"] {
      set text [string trim $line]
      if {$statement eq "" && ($text eq "" || [string index $text 0] eq "#")} {
        append script "sdc_note [list $text]\n"
        continue
      }
      append statement $line "\n"
      if {[info complete $statement]} {
        append script $statement
        set statement ""
      }
    }
    close $channel

    set reader [interp create -safe]
    if {[info exists ::env(CORE_PERIOD_PS)]} {
      $reader eval [list set ::env(CORE_PERIOD_PS) $::env(CORE_PERIOD_PS)]
    }
    foreach command $sdc_commands {
      interp alias $reader $command {} sdc_command $command
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
      interp alias $reader $command {} sdc_query $command
    }
    interp alias $reader sdc_note {} sdc_note
    interp alias $reader source {} sdc_source
    interp alias $reader at_mean_arrival {} sdc_reference
    interp alias $reader mean_clock_arrival {} mean_clock_arrival
    if {[catch {$reader eval $script} message]} {
      error "constraints/$mode.sdc: $message"
    }
    interp delete $reader

    set kept {}
    foreach line $sdc_lines {
      if {$line eq "" && ([llength $kept] == 0 || [lindex $kept end] eq "")} {
        continue
      }
      if {[regexp {sdc_object_\d+} $line]} {
        error "constraints/$mode.sdc: an object list was taken apart in: $line"
      }
      lappend kept $line
    }
    while {[lindex $kept end] eq ""} {
      set kept [lrange $kept 0 end-1]
    }
    set channel [open $views_dir/${design}_$mode.sdc w]
    puts $channel [join $kept "\n"]
    close $channel
  }
}
