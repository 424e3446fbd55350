source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(ECO_START)/final.odb

set block [ord::get_db_block]
set edit_dir $::env(ECO_EDIT_DIR)
set allowed_layers $::env(ECO_LAYERS)
set report [open $edit_dir/edit.rpt w]

# QUERIES
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    set found [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc iterm {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $found
}

proc net {name} {
  if {[info exists ::new_net($name)]} {
    return $::new_net($name)
  }
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "no net $name, and the plan declares none of that name"
  }
  return $found
}

# CONNECTIONS
# Every pin that leaves a net is recorded, so that the net is routed again or cut at the pin, and
# every net that a pin joins is routed again.
proc join_pin {inst pin net} {
  set term [iterm $inst $pin]
  set old [$term getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    # tie nets are dont_touch, so repair can't buffer them; they are marked again below
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      set ::tie_net($old) 1
    }
    lappend ::left($old) $term
    $term disconnect
  }
  $term connect $net
  set ::joined($net) 1
}

proc pin_list {inst words} {
  foreach word $words {
    if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin name]} {
      error "cannot read '$word' of [$inst getName]"
    }
    join_pin $inst $pin [net $name]
  }
}

# PLAN
set ahead {}
set used {}
set registers {}
set plan [open $::env(ECO_PLAN) r]
foreach line [split [read $plan] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || [info exists new_net($name)]} {
        error "net $name exists already"
      }
      set new_net($name) [odb::dbNet_create $block $name]
      set joined($new_net($name)) 1
    }
    cell {
      set spare [inst [lindex $words 1]]
      pin_list $spare [lrange $words 2 end]
      lappend used [$spare getName]
    }
    flop {
      set spare [inst [lindex $words 1]]
      set pins {}
      foreach word [lrange $words 3 end] {
        if {[regexp {^SCAN_AHEAD_OF=(\S+)$} $word -> name]} {
          dict lappend ahead $name $spare
        } else {
          lappend pins $word
        }
      }
      pin_list $spare $pins
      puts $report "register [lindex $words 2] [$spare getName]"
      lappend registers "[$spare getName] [lindex $words 2]"
      lappend used [$spare getName]
    }
    data {
      set flop [inst [lindex $words 1]]
      set term [iterm $flop D]
      if {[[$term getNet] getName] ne [lindex $words 2]} {
        error "[lindex $words 1]/D is on [[$term getNet] getName], not [lindex $words 2]"
      }
      join_pin $flop D [net [lindex $words 3]]
    }
    default {
      error "cannot read plan line: $line"
    }
  }
}
close $plan

# SCAN
# The spare flops of each entry go into the chain just ahead of the flop named, on its scan enable,
# so they shift on the same clock leaf as their neighbour.
dict for {name spares} $ahead {
  set next [inst $name]
  set link [[iterm $next SI] getNet]
  set enable [[iterm $next SE] getNet]
  foreach spare $spares {
    join_pin $spare SE $enable
    join_pin $spare SI $link
    set link [[iterm $spare QN] getNet]
  }
  join_pin $next SI $link
  puts $report "scan [join [lmap spare $spares {$spare getName}]] ahead of $name"
}

foreach net [array names tie_net] {
  $net setDoNotTouch 1
}

# ROUTING OF THE CHANGE
# A net that a pin joins is routed again whole, so its old wiring must lie on the layers that the
# change may use. A net that only loses pins keeps its wiring if it reaches other layers, and is
# cut at each pin it lost, by its via and M1 there.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc outside_layers {net} {
  set outside {}
  foreach layer [wire_layers $net] {
    if {[lsearch -exact $::allowed_layers $layer] < 0} {
      lappend outside $layer
    }
  }
  return $outside
}

set routed {}
set cut {}
foreach net [array names joined] {
  lappend routed $net
}
foreach net [array names left] {
  if {![info exists joined($net)]} {
    if {[llength [outside_layers $net]]} {
      lappend cut $net
    } else {
      lappend routed $net
    }
  }
}

set route_file [open $edit_dir/route_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $routed] {
  set outside [outside_layers $net]
  if {[llength $outside]} {
    error "net [$net getName] gains a pin but its wiring reaches [join $outside], outside the change's layers"
  }
  puts $route_file [$net getName]
}
close $route_file

set cut_file [open $edit_dir/cut_pins.txt w]
foreach net $cut {
  foreach term $left($net) {
    set box [$term getBBox]
    puts $cut_file [list [$net getName] [[$term getInst] getName] [[$term getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $cut_file

set names_file [open $edit_dir/register_names.txt w]
puts $names_file [join $registers "\n"]
close $names_file

set used_file [open $edit_dir/spares_used.txt w]
foreach name [lsort -unique $used] {
  puts $used_file $name
}
close $used_file

# DISTANCES OF THE PLAN
# For each pin of a used spare, the Manhattan distance from the spare to the nearest other pin of
# the net it joins, that net's driver for a new net, in um.
proc centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set distances [open $edit_dir/plan_distances.txt w]
puts $distances "# spare master pin net kind distance_um nearest"
foreach name [lsort -unique $used] {
  set spare [$block findInst $name]
  foreach term [$spare getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [centre $term] x y
    set best ""
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} {
        continue
      }
      lassign [centre $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {$best eq ""} {
      continue
    }
    set kind [expr {[info exists new_net([$net getName])] ? "new" : "existing"}]
    puts $distances [format "%s %s %s %s %s %.1f %s" $name [[$spare getMaster] getName] [[$term getMTerm] getName] \
      [$net getName] $kind [expr {$best / 1000.0}] $nearest]
  }
}
close $distances

puts $report "spares_used [llength [lsort -unique $used]]"
puts $report "nets_new [array size new_net]"
puts $report "nets_routed_again [llength $routed]"
puts $report "nets_cut_at_pins [llength $cut]"
close $report

write_def $edit_dir/edited.def
