# LANE ABSTRACT
# The abstract writer also blocks the implants and cut layers, which the top neither routes nor reads, so only
# M1 to M5 keep obstructions. Obstructions are cut back from every pin: by 0.072 um round a signal pin, the
# spacing that the deck asks of wide metal, since the router takes a merged obstruction as wide and at the
# end-of-line keep-out of 0.05 um it left shorts on the first and last pins at the top; and exactly round a
# supply strap, onto which the top's V5 lands. The lane's own wires and vias inside a window stay visible,
# since the top's router would else take the space as free and run a net against them (a short at lane 3's
# lane_data[27] in sign-off's LVS): those of the pin's net join its port, and those of any other net return
# as obstructions of their exact size, outside their own pin's window. The supply pins are the M5 straps alone, and the rails on M1
# and M2 become obstructions. Rails and straps stand half a rail width beyond the north and south edges,
# where the neighbouring lane's rail of the same net overlaps them, so every shape is clipped to the outline.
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

set pin_keepout 0.072

# A wire of the pin's own net that goes on past its window ends, in the abstract, at the window's
# edge, and the obstruction beyond would stand in that end's keep-out (M4's LEF58 end-of-line
# keep-out: 0.048 um ahead and behind, 0.02425 um to each side), where the real wire runs on.
# Sign-off's routing check read 2,371 such markers at the lanes' pin edges. A pocket of that size
# round each such end is cut out of the obstructions and of other nets' shapes in the window too;
# ahead of the end it holds only the pin's own wire, and no track of another net runs through it.
# Behind the end it lies inside the window, where a neighbour's shape 0.024 um away loses the
# 0.001 um that the side extension reaches into it (12 markers at c3[10] in the run after the
# first pockets).
set eol_keepout_ahead 0.050
set eol_keepout_side 0.025

# The abstract has no cut layers, and the top's router dropped a V4 onto a lane pin 0.030 um from the
# lane's own V4 on it, which the deck refused (V4 spacing 0.033 um, at lane 9's pin in sign-off's
# DRC). Every cut inside a pin's window therefore returns: of the pin's own net as part of its port,
# on which the top may land its own via, and of other nets as an obstruction on its cut layer. An
# own cut that crosses the window's edge is left out, since the port's metal stops at that edge; the
# top could still drop a cut closer than 0.033 um to one of those, and only the deck would see it.

# Wires and vias on a pin's layer within its window, in um: {pin layer rect} of the pin's own net,
# {layer rect} of other nets, {layer rect} of the pockets ahead of the own net's cut ends and
# {layer rect} of the cuts
proc pin_window_shapes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::pin_keepout * $dbu)}]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend windows [list [$bterm getName] [[$box getTechLayer] getName] [$bterm getNet] \
          [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }

  set extensions {}
  set blockers {}
  set pockets {}
  set cuts {}
  set ::own_cuts_left_out 0
  set ahead [expr {round($::eol_keepout_ahead * $dbu)}]
  set side [expr {round($::eol_keepout_side * $dbu)}]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    set cut_boxes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend cut_boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
      }
    }
    foreach window $windows {
      lassign $window pin pin_layer pin_net wx0 wy0 wx1 wy1
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne $pin_layer || $x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} {
          continue
        }
        set rect [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
        if {$net eq $pin_net} {
          lappend extensions [list $pin $layer [lmap value $rect {expr {double($value) / $dbu}}]]
          lassign $rect cx0 cy0 cx1 cy1
          foreach {cut pocket} [list \
              [expr {$x1 > $wx1}] [list [expr {$wx1 - $ahead}] [expr {$cy0 - $side}] [expr {$wx1 + $ahead}] [expr {$cy1 + $side}]] \
              [expr {$x0 < $wx0}] [list [expr {$wx0 - $ahead}] [expr {$cy0 - $side}] [expr {$wx0 + $ahead}] [expr {$cy1 + $side}]] \
              [expr {$y1 > $wy1}] [list [expr {$cx0 - $side}] [expr {$wy1 - $ahead}] [expr {$cx1 + $side}] [expr {$wy1 + $ahead}]] \
              [expr {$y0 < $wy0}] [list [expr {$cx0 - $side}] [expr {$wy0 - $ahead}] [expr {$cx1 + $side}] [expr {$wy0 + $ahead}]]] {
            if {$cut} {
              lappend pockets [list $layer [lmap value $pocket {expr {double($value) / $dbu}}]]
            }
          }
          continue
        }
        set pieces [list $rect]
        foreach own $windows {
          lassign $own - own_layer own_net ox0 oy0 ox1 oy1
          if {$own_net eq $net && $own_layer eq $layer} {
            set pieces [concat {*}[lmap piece $pieces {cut_rect $piece [list $ox0 $oy0 $ox1 $oy1]}]]
          }
        }
        foreach piece $pieces {
          lappend blockers [list $layer [lmap value $piece {expr {double($value) / $dbu}}]]
        }
      }
      # Cuts inside the window: of the pin's own net as part of its port, of other nets as obstructions
      foreach box $cut_boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} {
          continue
        }
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
        if {$net eq $pin_net} {
          # A cut across the window's edge would stand outside the port's clipped metal
          if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
            lappend extensions [list $pin $layer $rect]
          } else {
            incr ::own_cuts_left_out
          }
        } else {
          lappend cuts [list $layer $rect]
        }
      }
    }
  }
  # Other nets' shapes inside a window are cut back from the pockets too. Their overlap is the
  # keep-out's side extension less the spacing, 0.00025 um, so no wire gains room by it.
  set trimmed {}
  foreach blocker $blockers {
    lassign $blocker layer rect
    set pieces [list $rect]
    foreach pocket $pockets {
      lassign $pocket pocket_layer pocket_rect
      if {$pocket_layer eq $layer} {
        set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $pocket_rect}]]
      }
    }
    foreach piece $pieces {
      lappend trimmed [list $layer $piece]
    }
  }
  return [list $extensions $trimmed $pockets [lsort -unique $cuts]]
}

proc clip_rect {rect} {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, 0.0)}]
  set y0 [expr {max($y0, 0.0)}]
  set x1 [expr {min($x1, $::die_width)}]
  set y1 [expr {min($y1, $::die_height)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list [list $x0 $y0 $x1 $y1]]
}

proc clean_lane_abstract {lef_path {extensions {}} {blockers {}} {pockets {}} {cuts {}}} {
  set pin_keepout $::pin_keepout
  set channel [open $lef_path r]
  set lines [split [read $channel] "\n"]
  close $channel

  # Supply pins keep their M5 shapes, and the rest go to the obstructions
  set pin_lines {}
  set rails {}
  set supply 0
  set layer ""
  foreach line $lines {
    set word ""
    set name ""
    regexp {^\s*([^\s;]+)\s*([^\s;]*)} $line -> word name
    if {$word eq "PIN"} {
      set supply 0
    } elseif {$word eq "USE"} {
      set supply [expr {$name in {POWER GROUND}}]
    } elseif {$word eq "OBS"} {
      set supply 0
    } elseif {$supply && $word eq "LAYER"} {
      set layer $name
      if {$layer ne $::top_routing_layer} {
        continue
      }
    } elseif {$supply && $word eq "RECT" && $layer ne $::top_routing_layer} {
      dict lappend rails $layer [lrange [regexp -all -inline {[-\d.]+} $line] 0 3]
      continue
    }
    lappend pin_lines $line
  }
  set lines {}
  foreach line $pin_lines {
    if {[string trim $line] eq "END" && [info exists in_obs]} {
      dict for {layer rects} $rails {
        lappend lines "    LAYER $layer ;"
        foreach rect $rects {
          foreach piece [clip_rect $rect] {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
          }
        }
      }
      unset in_obs
    }
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    }
    if {[regexp {^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(.*)$} $line -> lead x0 y0 x1 y1 tail]} {
      foreach piece [clip_rect [list $x0 $y0 $x1 $y1]] {
        lappend lines [format "%s%.3f %.3f %.3f %.3f%s" $lead {*}$piece $tail]
      }
      continue
    }
    lappend lines $line
  }

  # Pin shapes by layer, each with the window cut out of the obstructions of its layer
  set windows {}
  set signal 1
  set pin_layer ""
  set signal_shapes 0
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
    } elseif {$word eq "RECT"} {
      lassign [lrange [regexp -all -inline {[-\d.]+} $line] 0 3] x0 y0 x1 y1
      if {$signal} {
        set margin $pin_keepout
        incr signal_shapes
      } else {
        set margin 0.0
        incr supply_shapes
      }
      dict lappend windows $pin_layer [list [list $x0 $y0 $x1 $y1] [list [expr {$x0 - $margin}] \
        [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
    }
  }

  foreach pocket $pockets {
    lassign $pocket layer rect
    dict lappend windows $layer [list {} $rect]
  }

  set kept {}
  set obstruction 0
  set keep 1
  set cut 0
  set joined 0
  set blocked 0
  set cut_blocked 0
  set pending_cuts {}
  set layer ""
  foreach line $lines {
    set word ""
    set name ""
    regexp {^\s*([^\s;]+)\s*([^\s;]*)} $line -> word name
    # A port's own cuts go last in it, ahead of its END
    if {!$obstruction && $word eq "END" && $name eq "" && [llength $pending_cuts]} {
      lappend kept {*}$pending_cuts
      set pending_cuts {}
    }
    if {$word eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $word eq "END"} {
      set obstruction 0
      set keep 1
      foreach layer [lsort -unique [lmap item $cuts {lindex $item 0}]] {
        lappend kept "    LAYER $layer ;"
        foreach item $cuts {
          if {[lindex $item 0] eq $layer} {
            lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lindex $item 1]]
            incr cut_blocked
          }
        }
      }
    } elseif {$obstruction && $word eq "LAYER"} {
      set keep [expr {$name in $::abstract_layers}]
      set layer $name
    } elseif {$obstruction && $keep && $word eq "RECT" && [dict exists $windows $layer]} {
      set rect [lrange [regexp -all -inline {[-\d.]+} $line] 0 3]
      lassign $rect x0 y0 x1 y1
      set pieces [list $rect]
      foreach pair [dict get $windows $layer] {
        lassign $pair pin window
        lassign $window wx0 wy0 wx1 wy1
        if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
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
    if {$obstruction && $keep && $word eq "LAYER"} {
      foreach blocker $blockers {
        lassign $blocker blocker_layer rect
        if {$blocker_layer eq $layer} {
          foreach piece [clip_rect $rect] {
            lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
            incr blocked
          }
        }
      }
    }

    # The pin's own net inside its window, after the pin's shape on that layer
    if {$word eq "PIN"} {
      set pin_name $name
    } elseif {!$obstruction && $word eq "LAYER"} {
      set pin_layer $name
    } elseif {!$obstruction && $word eq "RECT" && [info exists pin_name]} {
      set pin_rect [lrange [regexp -all -inline {[-\d.]+} $line] 0 3]
      lassign $pin_rect px0 py0 px1 py1
      set cut_lines {}
      foreach extension $extensions {
        lassign $extension pin layer rect
        lassign $rect x0 y0 x1 y1
        if {$pin eq $pin_name && [string match V* $layer]} {
          lappend cut_lines "      LAYER $layer ;" [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
          incr joined
          continue
        }
        if {$pin ne $pin_name || $layer ne $pin_layer} {
          continue
        }
        if {$x0 >= $px0 - 1e-6 && $y0 >= $py0 - 1e-6 && $x1 <= $px1 + 1e-6 && $y1 <= $py1 + 1e-6} {
          continue
        }
        foreach piece [clip_rect $rect] {
          lappend kept [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
          incr joined
        }
      }
      lappend pending_cuts {*}$cut_lines
      unset pin_name
    }
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return [list $cut $signal_shapes $supply_shapes $joined $blocked [llength $pockets] $cut_blocked]
}
