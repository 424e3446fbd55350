source flow/settings.tcl
set_thread_count $thread_count

# CLOCK_STAGE names the layout (cts or final), CLOCK_SPREAD_PCT may tighten the limit.
set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set limit_pct $clock_spread_pct
if {[info exists ::env(CLOCK_SPREAD_PCT)]} {
  set limit_pct $::env(CLOCK_SPREAD_PCT)
}
set port_groups {
  clk {west {stk_*} east {fec_*} scan {scan_in* scan_out*}}
  reg_clk {north {reg_*} scan {scan_in* scan_out*}}
}

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints_scan_free
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "cts"} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  read_spef $build_dir/$stage.spef
  set parasitics "$stage.spef"
}

# ARRIVALS
# A register's arrival is midway between the early and late rise at its clock pin, as sign-off
# takes it. Macros and clock gates are no sinks of the tree and are left out.
proc rise_arrivals {clock corner pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable result [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $result -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_masters} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Registers behind input ports and ahead of output ports, by their clock pins. The resets count
# from the clock's edge, and scan enable reaches every flop, so these three are left out.
proc port_registers {patterns} {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] in {scan_en rst_n reg_rst_n}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_property $pin is_port]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
          lappend clock_pins [get_full_name $clock_pin]
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        if {![get_property $pin is_port]} {
          lappend clock_pins [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $clock_pins]
}

set report [open $build_dir/${stage}_clock.rpt w]
proc note {line} {
  puts $::report $line
  puts $line
}
note "# clock arrivals at $stage ($parasitics), midway between early and late, in ps"
note "# clock corner registers insertion_mean min max skew"
set faults {}
foreach {clock groups} $port_groups {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    lappend faults "$clock reaches no register"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$limit_pct * $period / 100.0}]
  foreach corner [dict keys $corners] {
    set arrivals [rise_arrivals $clock $corner $sinks]
    if {[dict size $arrivals] == 0} {
      lappend faults "$clock has no rise arrival at $corner"
      continue
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "clock %-7s %-4s %6d %7.1f %7.1f %7.1f %6.1f" $clock $corner [llength $times] \
      $mean $low $high [expr {$high - $low}]]
    set spread($clock,$corner) [list $mean $arrivals $limit]
  }
}

# PORT REGISTERS
note "# port registers: clock corner group registers worst_off_mean limit (worst register)"
foreach {clock groups} $port_groups {
  foreach {group patterns} $groups {
    set pins [port_registers $patterns]
    foreach corner [dict keys $corners] {
      if {![info exists spread($clock,$corner)]} {
        continue
      }
      lassign $spread($clock,$corner) mean arrivals limit
      set count 0
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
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
      if {$count == 0} {
        continue
      }
      note [format "ports %-7s %-4s %-5s %6d %+7.1f %6.1f (%s)" $clock $corner $group $count $worst $limit $worst_pin]
      incr groups_seen($clock)
      if {abs($worst) > $limit} {
        lappend faults [format "%s %s registers at %s stand %.1f ps off the mean, over %.1f (%s%% of the period)" \
          $group $clock $corner $worst $limit $limit_pct]
      }
    }
  }
  if {![info exists groups_seen($clock)]} {
    lappend faults "no port register of $clock found"
  }
}

# SRAM CLOCKS
note "# sram clock pins: corner pin arrival off_mean"
foreach corner [dict keys $corners] {
  if {![info exists spread(clk,$corner)]} {
    continue
  }
  set mean [lindex $spread(clk,$corner) 0]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend macro_pins $pin
      }
    }
  }
  dict for {pin time} [rise_arrivals clk $corner $macro_pins] {
    note [format "sram %-4s %s %7.1f %+7.1f" $corner $pin $time [expr {$time - $mean}]]
  }
}

close $report
if {[llength $faults]} {
  error "clock report: [join $faults {; }]"
}
puts "clock report: port registers within $limit_pct% of the period of the mean arrival at every corner"
