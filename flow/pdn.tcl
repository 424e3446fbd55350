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

source flow/bumps.tcl
write_feed_points $build_dir
