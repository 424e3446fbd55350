# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps cover a quarter of M6 and of M7, as the plan's sheet estimate at 2.1 W/mm2 asks. M6 and
# M7 have 0.38 ohm a square, and a rail's straps cover c/2 of each layer, so the mesh acts as a
# sheet of 0.76/c ohm. A feed spread over a 16 um pad then drops I R / (2 pi) ln(50 um / 16 um).
# The first sign-off measured 3.7 W/mm2, 15 mA a bump. Straps at 40% took routing from the
# buses (setup fell by 30 ps and the east port registers left the clock window), so the grid
# stays at a quarter until the drop is weighed against that (runs/signoff_first.rst).
# Two straps of 0.288 um every 2.304 um match the kit's wide via rules on M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.864 -pitch 2.304 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.864 -pitch 2.304 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing of the deck (V6.S), so the cuts get a pitch.
# The wide-strap cut is a 0.288 um bar, and bars stand 0.078 um apart across the strap.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.322 0.078}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# FEED POINTS
# Bumps stand on a 50 um grid per rail, VSS half a pitch off VDD in both directions. A bump's
# pad is 16 um across and lands on every M7 strap of its rail under it, so each bump gives a
# feed point on each such strap at three heights across the pad. One point a bump made the
# first sign-off read the spreading of 15 mA from a single point, 25 mV of its 62.
set block [ord::get_db_block]
proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $centres
}

set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach {net offset} [list VDD 0.25 VSS 0.75] {
  set straps [strap_centres $net]
  if {[llength $straps] == 0} {
    error "no M7 straps on $net"
  }
  set points {}
  for {set y [expr {$core_ly + $offset * $bump_pitch}]} {$y < $core_uy} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$core_lx + $offset * $bump_pitch}]} {$x < $core_ux} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap centre ly uy
        if {abs($centre - $x) > $bump_pad / 2} {
          continue
        }
        foreach dy [list [expr {-$bump_pad / 2 + 1}] 0 [expr {$bump_pad / 2 - 1}]] {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $ly && $point_y <= $uy} {
            lappend points [format {["M7", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "feed points on $net: [llength $points]"
}
close $sources
