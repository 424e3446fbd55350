# Chains are stitched by location after the first global placement. Chains 0 to 14 hold the
# clk domain, balanced to within one flop, and the last chain holds the reg_clk domain alone.
# SDFH has only QN, so each flop passes on the complement of what it holds and the chains invert.
set db [ord::get_db]
set block [ord::get_db_block]
set async_inputs {rst_n reg_rst_n}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    if {$kind ne "cell"} {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  set ::clock_port_of($start) $port
  return $port
}

# Follows a data net back through buffers and inverters alone.
proc data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      return [list $kind $driver]
    }
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [llength [$master getMTerms]] > 4} {
      return [list $kind $driver]
    }
    set net [$input getNet]
  }
  return {none {}}
}

# DOMAINS
set domain_flops(clk) {}
set domain_flops(reg_clk) {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domain_flops($port)]} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend domain_flops($port) $inst
  set domain($inst) $port
}
if {[llength $unclocked]} {
  error "scan stitch: [llength $unclocked] flops reach neither clk nor reg_clk, such as [lindex $unclocked 0]"
}

# A synchronizer's first stage is named first_stage, or takes its data from another clock
# domain or an asynchronous input. A chain must not end on one, or sign-off's crossing check fails.
array set first_stage {}
foreach inst [concat $domain_flops(clk) $domain_flops(reg_clk)] {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {[string match {*.first_stage*} [$inst getName]]} {
    set first_stage($inst) 1
  } elseif {$kind eq "port" && $source in $async_inputs} {
    set first_stage($inst) 1
  } elseif {$kind eq "cell" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    set driver_inst [$source getInst]
    if {[info exists domain($driver_inst)] && $domain($driver_inst) ne $domain($inst)} {
      set first_stage($inst) 1
    }
  }
}

# ORDER
# A chain takes a vertical strip of flops, runs north in its west half and back south in its
# east half, so both ends lie near the scan pins on the south edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  set north [lsort -integer -index 1 [lmap inst $west {list $inst [lindex [location $inst] 1]}]]
  set south [lsort -integer -decreasing -index 1 [lmap inst $east {list $inst [lindex [location $inst] 1]}]]
  return [lmap item [concat $north $south] {lindex $item 0}]
}

proc keep_end_clear {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [info exists ::first_stage([lindex $flops $index])]} {incr index -1} {}
  if {$index != $last} {
    set clear [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $clear
  }
  return $flops
}

set core_chains [expr {$scan_chains - 1}]
set flops $domain_flops(clk)
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
set count [llength $by_x]
set base [expr {$count / $core_chains}]
set extra [expr {$count % $core_chains}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] {lindex $item 0}]
  set chain_flops($chain) [keep_end_clear [strip_order $strip]]
  set chain_clock($chain) clk
  incr start $length
}
set chain_flops($reg_chain) [keep_end_clear [strip_order $domain_flops(reg_clk)]]
set chain_clock($reg_chain) reg_clk

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    incr index
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $old
  }
  $scan_out connect $net
}

# The scan outputs were tied low, and tie cells left without a load go.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# CHECKS
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out inversions"
puts $chain_file "# Flops in shift order from scan_in. QN drives the next SI, and a bit reaching scan_out has"
puts $chain_file "# been inverted once per flop. An odd length delivers the complement of what was shifted in."
set lengths {}
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [llength $chain_flops($chain)]
  if {$chain != $reg_chain} {
    lappend lengths $length
  }
  if {$length == 0} {
    lappend faults "chain $chain is empty"
    continue
  }
  if {[info exists first_stage([lindex $chain_flops($chain) end])]} {
    lappend faults "chain $chain ends on a synchronizer's first stage"
  }
  puts $chain_file "chain $chain $chain_clock($chain) $length scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach inst $chain_flops($chain) {
    puts $chain_file "  [string map {\\ ""} [$inst getName]]"
  }
}
close $chain_file
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  lappend faults "clk chains differ by $spread flops"
}
puts [format "scan stitch: %d clk flops in %d chains of %d to %d, %d reg_clk flops in chain %d, %d first stages" \
  [llength $domain_flops(clk)] $core_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [llength $domain_flops(reg_clk)] $reg_chain [array size first_stage]]
if {[llength $faults]} {
  error "scan stitch: [join $faults {; }]"
}
