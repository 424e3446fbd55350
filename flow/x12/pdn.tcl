# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 straps run over the whole core, lanes included, at the main line's quarter of each
# layer: two straps of 0.288 um every 2.304 um. Each strap with its spacing takes six M6 or M7
# tracks (0.064 um), so a third of the tracks go to the grid.
#
# Track budget over a lane column, per band of 30.78 um (480 M6 tracks, 320 left by the grid):
#   west column  56 Stokes bits of the band's two lanes, west pins to the spine       17%
#   east column  32 soft-field bits to the SRAM band, 48 fourth-power bits if the
#                window's side of them is placed east of the spine                    25%
# M7 crosses the columns north to south only where a bus changes band, about 880 free tracks
# over each column's 84.672 um. The grid could take 40% of the layers before the east column's
# buses came within 10% of its free tracks, so the quarter is kept for the drop alone.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.864 -pitch 2.304 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.864 -pitch 2.304 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 cuts stand 34 nm apart and the kit's deck wants 45 (V6.S), so the cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANE GRIDS
# The lane's M5 straps are its supply pins, and the M6 straps cross them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_master
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM GRIDS
# The west halo is band_gap, since the first column backs onto the lane rows across it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $band_gap $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# FEED POINTS
source flow/bumps.tcl
write_feed_points $build_dir
