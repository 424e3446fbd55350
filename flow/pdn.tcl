# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps cover a quarter of M6 and of M7, as the sheet estimate asks. At 2.1 W/mm2 and 0.63 V
# a bump on the 50 um grid of its rail feeds 2500 um2, or 8.3 mA. M6 and M7 have 0.38 ohm a
# square, and a rail's straps cover c/2 of each layer, so the mesh acts as a sheet of 0.76/c
# ohm. A point feed 1.2 um across then drops I R / (2 pi) ln(50 um / 1.2 um), which is 15 mV
# (2.4%) at c = 0.25 against the limit of 3%, and 58 mV at the stock 6.5%. Two straps of
# 0.288 um every 2.304 um match the kit's wide via rules on M6 and M7.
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
# Bumps stand on a 50 um grid per rail, VSS half a pitch off VDD in both directions. Each feed
# point lies on the nearest M7 strap of its rail.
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
      set best ""
      foreach strap $straps {
        lassign $strap centre ly uy
        if {$y < $ly || $y > $uy} {
          continue
        }
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      if {$best ne ""} {
        lappend points [format {["M7", %.3f, %.3f]} $best $y]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "feed points on $net: [llength $points]"
}
close $sources
