# The lane holds one chain segment from scan_in to scan_out, both at mid-height of the west edge. It runs east
# through the south half in upright strips, turning at each, and back west through the north half, so that
# both ends lie near the pins. The lane has no synchronizer, so no flop is a first stage.
set block [ord::get_db_block]
set strip_width 4.0

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops eastward} {
  set step [dbu $::strip_width]
  set strips {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    dict lappend strips [expr {$x / $step}] [list $inst $y]
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $strips]] {
    set sorted [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 1 [dict get $strips $strip]]
    lappend order {*}[lmap item $sorted {lindex $item 0}]
    set upward [expr {!$upward}]
  }
  return $order
}

set south {}
set north {}
set middle [dbu [expr {$die_height / 2}]]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[lindex [flop_centre $inst] 1] < $middle} {
    lappend south $inst
  } else {
    lappend north $inst
  }
}
set chain [concat [serpentine $south 1] [serpentine $north 0]]
if {![llength $chain]} {
  error "scan stitch: no scan flops"
}

# STITCH
set scan_in [$block findBTerm scan_in]
set net [$scan_in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block scan_in]
  $scan_in connect $net
}
set index 0
foreach inst $chain {
  [$inst findITerm SI] connect $net
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_$index"]
    $output connect $net
  }
  incr index
}

# scan_out was tied low, and the tie cell goes with its net once the port leaves it.
set scan_out [$block findBTerm scan_out]
set old [$scan_out getNet]
if {$old ne "NULL"} {
  $scan_out disconnect
  if {![llength [$old getBTerms]]} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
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
      odb::dbNet_destroy $old
    }
  }
}
$scan_out connect $net

# CHAIN FILE
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out inversions"
puts $chain_file "# Flops in shift order from scan_in. QN drives the next SI, and a bit reaching scan_out has"
puts $chain_file "# been inverted once per flop. An odd length delivers the complement of what was shifted in."
puts $chain_file "chain 0 clk [llength $chain] scan_in scan_out [llength $chain]"
foreach inst $chain {
  puts $chain_file "  [string map {\\ ""} [$inst getName]]"
}
close $chain_file
puts [format "scan stitch: %d flops in one chain, %d in the south half and %d in the north" \
  [llength $chain] [llength $south] [llength $north]]
