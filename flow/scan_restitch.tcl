proc restitch_is_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TRACE
# Loads of a net that belong to the scan path, through buffers and inverters: SI pins and scan_out ports.
proc restitch_scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[restitch_is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[restitch_is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc restitch_trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: scan_in\[$chain\] is not connected"
  }
  set net [$port getNet]
  set flops {}
  set head ""
  while 1 {
    set loads [restitch_scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan restitch: chain $chain forks or stops after [llength $flops] flops ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        error "scan restitch: chain $chain ends on [$item getName]"
      }
      break
    }
    if {$head eq ""} {
      set head [$item getNet]
    }
    set inst [$item getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "scan restitch: chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan restitch: [$inst getName] of chain $chain has no QN net"
    }
  }
  return [list $head $flops]
}

# The load that carries the end of a chain to scan_out: the port itself, or the input of the
# buffers that serve scan_out alone. Inverters end the walk, since taking the input of one would
# hand scan_out the complement of the last flop.
proc restitch_tail_load {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      error "scan restitch: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $load
    }
    set input [$inst findITerm A]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$input eq "NULL" || $loads != 1} {
      return $load
    }
    set load $input
    set net [$input getNet]
  }
}

# TREE ORDER
# Each clock net gives its flops as one group and each buffer or clock gate below it as another.
# Groups are taken nearest first from where the order stands, and the flops of a group nearest first.
proc restitch_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[restitch_is_flop $inst] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([restitch_is_buffer $inst] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $flops $nets]
}

proc restitch_centre {net} {
  if {[info exists ::restitch_centre($net)]} {
    return $::restitch_centre($net)
  }
  lassign [restitch_children $net] flops nets
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $flops {
    lassign [restitch_location $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
    incr count
  }
  foreach child $nets {
    lassign [restitch_centre $child] cx cy ccount
    if {$ccount} {
      set x [expr {$x + $cx * $ccount}]
      set y [expr {$y + $cy * $ccount}]
      incr count $ccount
    }
  }
  if {$count} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  set ::restitch_centre($net) [list $x $y $count]
  return $::restitch_centre($net)
}

proc restitch_nearest {items x y} {
  set best ""
  set best_distance ""
  foreach item $items {
    lassign $item key ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

proc restitch_tree_order {net} {
  lassign [restitch_children $net] flops nets
  set groups {}
  if {[llength $flops]} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [restitch_location $inst] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend groups [list flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  foreach child $nets {
    lassign [restitch_centre $child] cx cy count
    if {$count} {
      lappend groups [list $child $cx $cy]
    }
  }
  set order {}
  while {[llength $groups]} {
    set group [restitch_nearest $groups $::restitch_x $::restitch_y]
    set groups [lsearch -all -inline -not -exact $groups $group]
    if {[lindex $group 0] ne "flops"} {
      lappend order {*}[restitch_tree_order [lindex $group 0]]
      continue
    }
    set left [lmap inst $flops {list $inst {*}[restitch_location $inst]}]
    while {[llength $left]} {
      set next [restitch_nearest $left $::restitch_x $::restitch_y]
      set left [lsearch -all -inline -not -exact $left $next]
      lassign $next inst ::restitch_x ::restitch_y
      lappend order $inst
    }
  }
  return $order
}

# FIRST STAGES
# A chain must not end on a synchronizer's first stage, as in the stitch after placement.
proc restitch_data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![restitch_is_buffer $inst] || [$inst findITerm A] eq "NULL"} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

proc restitch_first_stages {domain_of} {
  set first {}
  dict for {inst domain} $domain_of {
    lassign [restitch_data_source [[$inst findITerm D] getNet]] kind source
    if {[string match {*.first_stage*} [$inst getName]]} {
      dict set first $inst 1
    } elseif {$kind eq "port" && $source in {rst_n reg_rst_n}} {
      dict set first $inst 1
    } elseif {$kind eq "cell" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set first $inst 1
    }
  }
  return $first
}

proc restitch_keep_end_clear {flops first} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [dict exists $first [lindex $flops $index]]} {incr index -1} {}
  if {$index != $last} {
    set clear [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $clear
  }
  return $flops
}

# STITCH
proc restitch_connect {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  $term disconnect
  $term connect $net
  if {$old ne "NULL"} {
    lappend ::restitch_touched $old
  }
}

# Buffers and inverters that fed only scan loads are left without a load, and go.
proc restitch_remove_dead {} {
  set removed 0
  set gone {}
  set pending [lsort -unique $::restitch_touched]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [restitch_driver $net]
    if {$loads || $driver eq "" || ![restitch_is_buffer [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set gone $net 1
    incr removed
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }
  return $removed
}

# RESTITCH
# Chains stitched by location before the tree put most neighbours under different leaf buffers,
# and the skew between leaves cost hold buffers on their SI pins. Each clock domain is ordered along
# its tree and cut into its chains at their old lengths, with the ports and clock of every chain kept.
proc restitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  array unset ::restitch_centre
  set ::restitch_touched {}

  # old chains, as the database holds them
  set chains {}
  set domain_of {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [restitch_trace_chain $chain] head flops
    set clock ""
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
          set clock [[lindex [$net getBTerms] 0] getName]
          break
        }
        set driver [restitch_driver $net]
        if {$driver eq ""} {
          break
        }
        set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {$clock eq ""} {
        error "scan restitch: the clock of [$inst getName] reaches no port"
      }
      dict set domain_of $inst $clock
    }
    lappend chains [dict create chain $chain clock $clock head $head tail [restitch_tail_load $chain] length [llength $flops]]
  }

  # new order of each domain, cut at the old lengths
  set first [restitch_first_stages $domain_of]
  set new {}
  foreach clock [lsort -unique [lmap entry $chains {dict get $entry clock}]] {
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set ::restitch_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set ::restitch_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set order [restitch_tree_order [$port getNet]]
    set members [lsort [dict keys [dict filter $domain_of value $clock]]]
    if {[lsort $order] ne $members} {
      error "scan restitch: the $clock tree reaches [llength $order] scan flops, its chains hold [llength $members]"
    }
    set start 0
    foreach entry $chains {
      if {[dict get $entry clock] ne $clock} {
        continue
      }
      set length [dict get $entry length]
      set flops [lrange $order $start [expr {$start + $length - 1}]]
      dict set new [dict get $entry chain] [restitch_keep_end_clear $flops $first]
      incr start $length
    }
  }

  # connections
  foreach entry $chains {
    set chain [dict get $entry chain]
    set net [dict get $entry head]
    foreach inst [dict get $new $chain] {
      restitch_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }
    restitch_connect [dict get $entry tail] $net
  }
  set removed [restitch_remove_dead]

  # checks and chain file
  set shared 0
  set links 0
  set faults {}
  set channel [open $chain_file w]
  puts $channel "# chain clock length scan_in scan_out inversions"
  puts $channel "# Flops in shift order from scan_in. QN drives the next SI, and a bit reaching scan_out has"
  puts $channel "# been inverted once per flop. An odd length delivers the complement of what was shifted in."
  foreach entry $chains {
    set chain [dict get $entry chain]
    set flops [dict get $new $chain]
    lassign [restitch_trace_chain $chain] head traced
    if {$traced ne $flops} {
      lappend faults "chain $chain does not trace as stitched"
    }
    if {[dict exists $first [lindex $flops end]]} {
      lappend faults "chain $chain ends on a synchronizer's first stage"
    }
    set previous ""
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne ""} {
        incr links
        if {$leaf eq $previous} {
          incr shared
        }
      }
      set previous $leaf
    }
    set length [llength $flops]
    puts $channel "chain $chain [dict get $entry clock] $length scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach inst $flops {
      puts $channel "  [string map {\\ ""} [$inst getName]]"
    }
  }
  close $channel
  puts [format "scan restitch: %d chains, %d of %d links share a leaf, %d scan buffers removed" \
    [llength $chains] $shared $links $removed]
  if {[llength $faults]} {
    error "scan restitch: [join $faults {; }]"
  }
  return [list $shared $links $removed]
}
