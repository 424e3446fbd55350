# FLAT TIMING OF ONE MODE AND CORNER
# The top's final netlist with every lane copy's netlist under it, as one design. One corner a
# session, because with both loaded the port budgets count from a reference register picked once.
source flow/flat_x12.tcl

set mode [flat_input FLAT_MODE]
set corner [flat_input FLAT_CORNER]
set sdc [flat_file FLAT_SDC]
set lane_sdc [flat_file FLAT_LANE_SDC]
set report_path [flat_input FLAT_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path.part w]
proc note {args} {
  puts $::report [join $args " "]
}

read_flat_design $corner
read_flat_parasitics
read_flat_constraints $sdc

note design $design mode $mode corner $corner period_ps [format %.3f [get_property [get_clocks clk] period]]
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_SDC FLAT_LANE_SDC} {
  note input [string tolower [string range $name 5 end]] $::env($name)
}
if {[flat_extracted]} {
  note input top_spef $::env(FLAT_TOP_SPEF)
  note input lane_spef $::env(FLAT_LANE_SPEF)
  note parasitics extracted
  lassign [unannotated_drivers] unannotated partial listed
  note unannotated_drivers $unannotated partial $partial unloaded [expr {$listed - $unannotated}]
} else {
  note parasitics none
}
note lanes [llength $lanes]
foreach clock {clk reg_clk} {
  note mean_arrival_ps $clock [format %.1f [mean_clock_arrival $clock]]
}

# LANE BOUNDARY
# The lanes' pins by direction and by port, the clock left out
set lane_inputs {}
set lane_outputs {}
set port_direction {}
set port_pins {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
    dict set port_direction $port $direction
    dict lappend port_pins $port $pin
  }
}

proc path_line {term check class path_end} {
  note path $term $check $class [format %.1f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Worst slack and failing endpoints of the paths that pass the given pins, with the worst paths
proc class_slack {term check class through} {
  set side [dict get {setup max hold min} $check]
  set paths [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    note class $term $check $class wns_ps none failing 0
    return
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
  set failing [find_timing_paths {*}$through -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set endpoints [lsort -unique [lmap path $failing {get_full_name [get_property $path endpoint]}]]
  note class $term $check $class wns_ps [format %.1f [lindex $worst 0]] failing [llength $endpoints]
  foreach path_end [find_timing_paths {*}$through -path_delay $side -group_path_count 5 \
                      -endpoint_path_count 1 -sort_by_slack] {
    path_line $term $check $class $path_end
  }
}

# SLACK
# The layout tool times inputs of a gate that trace back to the same registers as switching
# together, which sign-off's timer does not. The whole design is timed with that term first
# (joint), then with it off as the view session has it (apart), which is the figure that counts.
foreach term {joint apart} {
  if {$term eq "apart" && ![run_hook view_timing]} {
    error "the hook view_timing did not run, so the joint term stays on"
  }
  foreach {check side} {setup max hold min} {
    note slack $term $check wns_ps [format %.1f [sta::worst_slack -$side]] \
      tns_ps [format %.1f [sta::total_negative_slack -$side]] \
      failing [sta::endpoint_violation_count $side]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      path_line $term $check all $path_end
    }
    class_slack $term $check into_lanes [list -through $lane_inputs]
    class_slack $term $check out_of_lanes [list -through $lane_outputs]
    class_slack $term $check lane_to_lane [list -through $lane_outputs -through $lane_inputs]
  }
}

# Worst slack through each lane port over all copies, with the copy, term off
set flat_ports {}
dict for {port pins} $port_pins {
  foreach {check side} {setup max hold min} {
    set path_end [lindex [find_timing_paths -through $pins -path_delay $side \
                            -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      dict set flat_ports $port $check [list none -]
      continue
    }
    set copy -
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set level [level_of [get_full_name $point]]
      if {$level ne "top" && $copy eq "-"} {
        set copy $level
      }
    }
    dict set flat_ports $port $check [list [format %.1f [get_property $path_end slack]] $copy]
  }
}

# LANE ALONE
# The lane linked as the top with its own constraints, so that each port path is timed against
# the lane's budget. Input ports are timed from the port, outputs to it.
link_design $lane_master
if {[flat_extracted]} {
  read_spef [flat_file FLAT_LANE_SPEF]
}
read_flat_constraints $lane_sdc
run_hook view_timing
foreach {check side} {setup max hold min} {
  note lane_alone $check wns_ps [format %.1f [sta::worst_slack -$side]] failing [sta::endpoint_violation_count $side]
}
dict for {port direction} $port_direction {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check side} {setup max hold min} {
    set ports [get_ports -quiet $port]
    if {![llength $ports]} {
      set ports [get_ports -quiet "$port\[*\]"]
    }
    set path_end [lindex [find_timing_paths $ends $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set budget [expr {$path_end eq "" ? "none" : [format %.1f [get_property $path_end slack]]}]
    lassign [dict get $flat_ports $port $check] flat copy
    note lane_port $check $port $direction flat_ps $flat lane_ps $budget copy $copy
  }
}

note end
close $report
file rename -force $report_path.part $report_path
