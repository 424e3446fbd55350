# CLOCK ARRIVALS OVER BOTH LEVELS
# Every register of the top and of the twelve lane copies, at one corner a session, in the
# functional mode.
source flow/flat_x12.tcl

set corner [flat_input FLAT_CORNER]
set sdc [flat_file FLAT_SDC]
set report_path [flat_input FLAT_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path.part w]
proc note {args} {
  puts $::report [join $args " "]
}

read_flat_design $corner
read_flat_parasitics
read_flat_constraints $sdc
run_hook view_timing

note design $design corner $corner period_ps [format %.3f [get_property [get_clocks clk] period]] \
  spread_pct $clock_spread_pct
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_SDC} {
  note input [string tolower [string range $name 5 end]] $::env($name)
}
if {[flat_extracted]} {
  note input top_spef $::env(FLAT_TOP_SPEF)
  note input lane_spef $::env(FLAT_LANE_SPEF)
  note parasitics extracted
} else {
  note parasitics none
}
note lanes [llength $lanes]

# ARRIVALS
# Midway between the early and late rise at the clock pin, as sign-off and scripts/clock_report.tcl
# take a register's arrival.
proc rise_arrivals {clock pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable result [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $result -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $mean $low $high [expr {$high - $low}]]
}

proc spread_line {kind clock name times} {
  lassign [spread $times] count mean low high skew
  note $kind $clock $name registers $count mean_ps [format %.1f $mean] min_ps [format %.1f $low] \
    max_ps [format %.1f $high] skew_ps [format %.1f $skew]
}

# Registers behind input ports and ahead of output ports, by their clock pins, from the timing
# paths, which cross into the lanes. Resets and scan enable are left out, as in the six-lane
# block's clock report.
proc port_registers {patterns} {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] in {scan_en rst_n reg_rst_n}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path_end $ends {
      set pin [get_property $path_end $side]
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
        lappend clock_pins [get_full_name $clock_pin]
      }
    }
  }
  return [lsort -unique $clock_pins]
}

set port_groups {
  clk {stk {stk_*} fec {fec_*} scan {scan_in* scan_out*}}
  reg_clk {reg {reg_*} scan {scan_in* scan_out*}}
}
foreach {clock groups} $port_groups {
  set arrivals [rise_arrivals $clock [register_clock_pins $clock]]
  if {![dict size $arrivals]} {
    note clock $clock none
    continue
  }
  spread_line clock $clock all [dict values $arrivals]
  set mean [lindex [spread [dict values $arrivals]] 1]
  set limit [expr {$clock_spread_pct * [get_property [get_clocks $clock] period] / 100.0}]

  # LEVELS
  set by_level {}
  dict for {pin time} $arrivals {
    dict lappend by_level [level_of $pin] $time
  }
  set lane_times {}
  foreach lane $lanes {
    if {[dict exists $by_level $lane]} {
      spread_line lane $clock $lane [dict get $by_level $lane]
      lappend lane_times {*}[dict get $by_level $lane]
    }
  }

  # The clock at each copy's pin, taken at the loads of its clock port inside the lane, and the
  # lane's own insertion from there to the mean of its registers
  if {$clock eq "clk"} {
    foreach lane $lanes {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/clk] -filter "direction == input"]
      set times [dict values [rise_arrivals $clock $loads]]
      if {![llength $times] || ![dict exists $by_level $lane]} {
        note pin $clock $lane none
        continue
      }
      set pin_time [tcl::mathfunc::min {*}$times]
      set inside [expr {[lindex [spread [dict get $by_level $lane]] 1] - $pin_time}]
      note pin $clock $lane arrival_ps [format %.1f $pin_time] inside_ps [format %.1f $inside]
    }
  }
  if {[dict exists $by_level top]} {
    spread_line level $clock top [dict get $by_level top]
  }
  if {[llength $lane_times]} {
    spread_line level $clock lanes $lane_times
  }

  # PORT REGISTERS
  foreach {group patterns} $groups {
    set count 0
    set worst 0.0
    set worst_pin -
    foreach pin [port_registers $patterns] {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      incr count
      set off [expr {[dict get $arrivals $pin] - $mean}]
      if {abs($off) >= abs($worst)} {
        set worst $off
        set worst_pin $pin
      }
    }
    note ports $clock $group registers $count off_mean_ps [format %+.1f $worst] limit_ps [format %.1f $limit] $worst_pin
  }
}

note end
close $report
file rename -force $report_path.part $report_path
