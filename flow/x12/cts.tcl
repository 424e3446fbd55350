source flow/x12/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_db $build_dir/placed.odb
read_constraints_scan_free
source $platform_dir/fastroute.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set report [open $build_dir/cts.rpt w]
source $build_dir/regions.tcl

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own that arrives well before the registers,
# which costs hold buffers at every SRAM input. An SRAM clock pin on the bare clock is taken off
# before the tree and hung on the register tree afterwards. A pin behind its own clock gate stays
# on it, since the gate is a sink of the register tree already.
proc clock_gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sram_clocks {}
set sram_gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[clock_gate_output [$iterm getNet]]} {
        incr sram_gated
        continue
      }
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts $report "sram clock pins behind a clock gate: $sram_gated"
puts $report "sram clock pins taken off: [expr {[llength $sram_clocks] / 2}]"

# CLOCK TRUNK
# clk enters on the south edge under the spine. A trunk of buffers on the pin's line carries it up
# the spine to mid-height, where the tree starts, so that the lanes of the south and north bands
# and the SRAM band are reached alike. Buffers are inserted from the top of the trunk down, each
# after the port, and are kept as placed.
set core [$block getCoreArea]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
lassign [lindex $plan_regions 1] spine_lx spine_ly spine_ux
set centre_x [expr {($spine_lx + $spine_ux) / 2}]
set clock_port [$block findBTerm clk]
set clock_pin [$clock_port getBBox]
set trunk_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set trunk_stages [expr {max(1, int(ceil($centre_y / $trunk_step)))}]
for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
  set x [expr {$stage == $trunk_stages ? $centre_x : $trunk_x}]
  set y [expr {$centre_y * $stage / $trunk_stages}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [[$clock_port getNet] getName] -location [list $x $y] \
    -buffer_name clk_trunk -net_name clk_trunk]
  set_dont_touch [get_cells [$buffer getName]]
  puts $report [format "trunk %s at %.3f %.3f" [$buffer getName] $x $y]
}

# TREES
# -max_skew bounds the tree, which else spends skew on timing. The hook also caps the leaves'
# slew below sign-off's limit at the clock pins. The lanes' clk pins are sinks with the insertion
# delay that their Liberty gives (max_clock_tree_path), which the builder balances against the
# registers, so a lane's flops are clocked with the top's.
if {![run_hook clock_tree]} {
  clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
}
report_cts -out_file $build_dir/cts_tree.rpt

# A clock of a few registers can be left without a tree, which sign-off refuses.
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$net getName] \
      -buffer_name ${port}_root -net_name ${port}_root
    puts $report "$port: $direct sinks on the port, root buffer inserted"
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the tree beside the registers at its inputs: the leaf net that clocks
# most of them, and else the leaf with the register nearest the pin. The pin loads as much as
# forty flops, so it gets a buffer of its own beside it, driven from the leaf's parent net, and
# arrives with the leaf's registers. Only nets below the pin's old net through buffers alone are
# taken, so that no SRAM moves behind a clock gate or an inversion.
proc tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

proc input_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set driver ""
        break
      }
      set net [$input getNet]
    }
    if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
      lappend registers $driver
    }
  }
  return $registers
}

foreach {iterm old_net} $sram_clocks {
  set inst [$iterm getInst]
  array unset leaf_of
  foreach net [tree_nets $old_net] {
    set leaf_of($net) 1
  }
  array unset votes
  foreach register [input_registers $inst] {
    set net [[$register findITerm CLK] getNet]
    if {[info exists leaf_of($net)]} {
      incr votes($net)
    }
  }
  set choice ""
  set best 0
  foreach net [array names votes] {
    if {$votes($net) > $best} {
      set choice $net
      set best $votes($net)
    }
  }
  set how "inputs' registers $best"
  if {$choice eq ""} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach net [array names leaf_of] {
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal] || [[$sink getInst] findITerm CLK] eq "NULL"} {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set choice $net
        }
      }
    }
    if {$choice eq ""} {
      error "no register tree net for [$inst getName]"
    }
    set how [format "nearest register %.1f um" [microns $nearest]]
  }
  set leaf_buffer ""
  foreach candidate [$choice getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
    error "[$choice getName] is driven by no tree buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent

  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {[microns $pin_x] + $side * ($macro_halo + 1.0)}]
  set y [microns $pin_y]
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -location [list $x $y] \
    -buffer_name sram_clkbuf -net_name sram_clk]
  puts $report [format "sram %s on %s by %s (%s)" [string map {\\ ""} [$inst getName]] \
    [$parent getName] [$buffer getName] $how]
}

# SCAN CHAINS
# The chains stay as stitched at placement. The main line's stitch along the tree traces each
# chain from flop to flop, and chains 0 to 11 pass through a lane, which it cannot follow.

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints_scan_free
set_wire_rc -clock -layer $clock_wire_layer

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
report_corner_slack $report
report_design_area
foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}

close $report
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
