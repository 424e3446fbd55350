# Chains are stitched by location after the first global placement. Chains 0 to 11 run from
# scan_in[k] into lane k's own segment, as the RTL connects them, and from the lane's scan_out
# through a top segment beside the lane to scan_out[k]. The lanes' inputs then stay as the RTL has
# them, which sign-off's equivalence and RTL checks compare. Chains 12 to 14 hold the other clk
# flops of the top, and chain 15 the reg_clk domain alone. The 15 clk chains come within chain_balance_pct of their mean, counting each
# lane's segment at the length of its chain file. SDFH has only QN, so each flop inverts.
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

# LANE SEGMENTS
# The lane's chain file lists its one chain as the flow's chain files do: a line
# 'chain N clock length scan_in scan_out inversions' and the flops in shift order below it.
proc read_lane_chain {path} {
  set channel [open $path r]
  set header ""
  set flops {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+\d+\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s+(\d+)} $line -> clock length inversions]} {
      if {$header ne ""} {
        error "$path: more than one chain"
      }
      set header [list $clock $length $inversions]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend flops $name
    }
  }
  close $channel
  if {$header eq ""} {
    error "$path: no chain line"
  }
  lassign $header clock length inversions
  if {$clock ne "clk" || $length != [llength $flops]} {
    error "$path: chain on $clock of $length flops with [llength $flops] listed"
  }
  return [list $flops $inversions]
}
lassign [read_lane_chain [lane_view X12_LANE_CHAINS]] lane_flops lane_inversions
set lane_length [llength $lane_flops]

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

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# LENGTHS
# With T top clk flops and lanes of L, the 15 chains are balanced at (12 L + T) / 15: each lane
# chain takes a top segment of (T - 3 L) / 15, and the three top chains share the rest.
set core_chains [expr {$scan_chains - 1}]
set top_chains [expr {$core_chains - $lane_chains}]
set top_count [llength $domain_flops(clk)]
set segment [expr {int(round(double($top_count - $top_chains * $lane_length) / $core_chains))}]
if {$segment < 1} {
  error "scan stitch: $top_count top flops leave no segment ahead of lanes of $lane_length flops"
}

# TOP SEGMENTS
# Each lane chain takes the free clk flops nearest the lane's scan_out pin, lanes taken in turn one
# flop at a time so that no lane gets only the leftovers of its neighbours.
set free {}
foreach inst $domain_flops(clk) {
  dict set free $inst 1
}
for {set lane 0} {$lane < $lane_chains} {incr lane} {
  set lane_inst [$block findInst "g_lane\[$lane\].u_lane"]
  if {$lane_inst eq "NULL"} {
    error "scan stitch: no lane g_lane\[$lane\].u_lane"
  }
  set lane_scan_out($lane) [$lane_inst findITerm scan_out]
  if {[$lane_scan_out($lane) getNet] eq "NULL"} {
    error "scan stitch: the scan_out pin of lane $lane is on no net"
  }
  lassign [$lane_scan_out($lane) getAvgXY] found pin_x pin_y
  set ranked {}
  foreach inst $domain_flops(clk) {
    lassign [location $inst] x y
    lappend ranked [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set candidates($lane) [lmap item [lsort -integer -index 1 $ranked] {lindex $item 0}]
  set picked($lane) {}
  set cursor($lane) 0
}
for {set round 0} {$round < $segment} {incr round} {
  for {set lane 0} {$lane < $lane_chains} {incr lane} {
    while {![dict exists $free [lindex $candidates($lane) $cursor($lane)]]} {
      incr cursor($lane)
    }
    set inst [lindex $candidates($lane) $cursor($lane)]
    dict unset free $inst
    lappend picked($lane) $inst
  }
}
# A segment then runs from the lane's pin towards the chain's scan_out port: its flops go in order of
# their distance to the pin less their distance to the port, so that it ends on the flop nearest the
# port. In the functional mode scan_out shows the segment's last flop within half a period of the
# clock; a segment that ended on its flop farthest from the lane, as the first pass stitched it, left
# 170 um from a tracker flop to scan_out[8] and 0.5 ps of setup slack on it.
for {set lane 0} {$lane < $lane_chains} {incr lane} {
  set box [[$block findBTerm "scan_out\[$lane\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$lane_scan_out($lane) getAvgXY] found pin_x pin_y
  set keyed {}
  foreach inst $picked($lane) {
    lassign [location $inst] x y
    lappend keyed [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y) - abs($x - $port_x) - abs($y - $port_y)}]]
  }
  set picked($lane) [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}
for {set lane 0} {$lane < $lane_chains} {incr lane} {
  set chain_flops($lane) [keep_end_clear $picked($lane)]
  set chain_clock($lane) clk
}
set rest [dict keys $free]
set by_x [lsort -integer -index 1 [lmap inst $rest {list $inst [lindex [location $inst] 0]}]]
set count [llength $by_x]
set base [expr {$count / $top_chains}]
set extra [expr {$count % $top_chains}]
set start 0
for {set chain $lane_chains} {$chain < $core_chains} {incr chain} {
  set length [expr {$base + ($chain - $lane_chains < $extra ? 1 : 0)}]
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
  if {$chain < $lane_chains} {
    set net [$lane_scan_out($chain) getNet]
  } else {
    set net [port_net "scan_in\[$chain\]"]
  }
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
  # The RTL ties the top chains' scan outputs low and joins each lane's scan_out to its port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {$chain >= $lane_chains} {
      lappend tie_nets $old
    } elseif {[$old getName] eq [$scan_out getName]} {
      # The net from the lane's scan_out into the top segment kept the port's name, and a buffer that
      # repair put on it left a net of that name beside the port's own, which sign-off's structure
      # check read as a second driver of scan_out[0].
      $old rename "lane${chain}_scan_out"
    }
  }
  $scan_out connect $net
}

# The scan outputs of the top chains were tied low, and tie cells left without a load go.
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

# CHAIN LIST
# Every flop in shift order, the lanes' own under their instance path, for the scan shift check.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out inversions"
puts $chain_file "# Flops in shift order from scan_in, each lane's segment under its instance path. QN drives"
puts $chain_file "# the next SI, and a bit reaching scan_out has been inverted once per flop of the chain."
set lengths {}
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set top_length [llength $chain_flops($chain)]
  set names [lmap inst $chain_flops($chain) {string map {\\ ""} [$inst getName]}]
  set length $top_length
  set inversions $top_length
  if {$chain < $lane_chains} {
    incr length $lane_length
    incr inversions $lane_inversions
    set names [concat [lmap name $lane_flops {string cat "g_lane\[$chain\].u_lane." $name}] $names]
  }
  if {$top_length == 0} {
    lappend faults "chain $chain is empty"
    continue
  } elseif {[info exists first_stage([lindex $chain_flops($chain) end])]} {
    lappend faults "chain $chain ends on a synchronizer's first stage"
  }
  if {$chain != $reg_chain} {
    lappend lengths $length
  }
  puts $chain_file "chain $chain $chain_clock($chain) $length scan_in\[$chain\] scan_out\[$chain\] $inversions"
  foreach name $names {
    puts $chain_file "  $name"
  }
}
close $chain_file
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread_pct [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
if {$spread_pct > $chain_balance_pct} {
  lappend faults [format "clk chains lie %.1f%% off their mean of %.1f flops" $spread_pct $mean]
}
set scan_summary [format "scan stitch: %d top clk flops, lanes of %d, clk chains of %d to %d (mean %.1f, %.2f%% off), lane segments of %d top flops, %d reg_clk flops in chain %d, %d first stages" \
  $top_count $lane_length [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean $spread_pct \
  $segment [llength $domain_flops(reg_clk)] $reg_chain [array size first_stage]]
puts $scan_summary
if {[llength $faults]} {
  error "scan stitch: [join $faults {; }]"
}
