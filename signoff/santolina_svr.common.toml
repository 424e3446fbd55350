# Shared by both speed grades, santolina_svr (1.45 GHz) and santolina_svr_1600 (1.6 GHz). Each grade's own
# configuration names its modes, with the core period that its SDC takes.

# PLATFORM

# The flow cuts the kit's technology LEF down to seven routing layers. This list replaces the kit's, so the cell
# LEFs of every threshold flavour stand here too.
[platform]
lef = [
    "$flow_build/platform/tech.lef",
    "$flow_build/platform/asap7sc7p5t_28_R_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$flow_build/platform/fakeram7_256x32.lef",
]

[[macro]]
name = "fakeram7_256x32"

# CROSSINGS

# Handshake levels, matched by the register names that synthesis keeps.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*req*", "u_regs.*ack*", "u_regs.*need_settings*"]
reason = "handshake levels req, ack, status_req, status_ack and need_settings, each into a two-flop svr_sync2"

# Data held under a handshake. Every other register of u_regs whose output crosses falls here.
[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
reason = "settings and status snapshots, held stable until the synchronized request level lets the other side take them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_reg_reset.*"]
modes = ["func"]
reason = "asynchronous resets, each taken into its domain by its own two-stage svr_reset_sync"


# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_wdata[7]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds these bits of the write data, and writes ignore them, as the register map gives"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL has the ports with scan_out tied low"

# POWER

[power]
# Bump feed points of the slice, written by flow/bumps.tcl into power_sources.toml of the
# build and copied here by scripts/power_sources.py --write: a chessboard of 6 by 4 bumps over
# the die, each over a 16 um pad that lands on every M7 strap of its rail under it, at three
# heights.
sources.VDD = [
  ["M7", 26.852, 11.157],
  ["M7", 26.852, 18.157],
  ["M7", 26.852, 25.157],
  ["M7", 24.548, 11.157],
  ["M7", 24.548, 18.157],
  ["M7", 24.548, 25.157],
  ["M7", 22.244, 11.157],
  ["M7", 22.244, 18.157],
  ["M7", 22.244, 25.157],
  ["M7", 19.940, 11.157],
  ["M7", 19.940, 18.157],
  ["M7", 19.940, 25.157],
  ["M7", 17.636, 11.157],
  ["M7", 17.636, 18.157],
  ["M7", 17.636, 25.157],
  ["M7", 15.332, 11.157],
  ["M7", 15.332, 18.157],
  ["M7", 15.332, 25.157],
  ["M7", 13.028, 11.157],
  ["M7", 13.028, 18.157],
  ["M7", 13.028, 25.157],
  ["M7", 102.884, 11.157],
  ["M7", 102.884, 18.157],
  ["M7", 102.884, 25.157],
  ["M7", 100.580, 11.157],
  ["M7", 100.580, 18.157],
  ["M7", 100.580, 25.157],
  ["M7", 98.276, 11.157],
  ["M7", 98.276, 18.157],
  ["M7", 98.276, 25.157],
  ["M7", 95.972, 11.157],
  ["M7", 95.972, 18.157],
  ["M7", 95.972, 25.157],
  ["M7", 93.668, 11.157],
  ["M7", 93.668, 18.157],
  ["M7", 93.668, 25.157],
  ["M7", 91.364, 11.157],
  ["M7", 91.364, 18.157],
  ["M7", 91.364, 25.157],
  ["M7", 89.060, 11.157],
  ["M7", 89.060, 18.157],
  ["M7", 89.060, 25.157],
  ["M7", 181.220, 11.157],
  ["M7", 181.220, 18.157],
  ["M7", 181.220, 25.157],
  ["M7", 178.916, 11.157],
  ["M7", 178.916, 18.157],
  ["M7", 178.916, 25.157],
  ["M7", 176.612, 11.157],
  ["M7", 176.612, 18.157],
  ["M7", 176.612, 25.157],
  ["M7", 174.308, 11.157],
  ["M7", 174.308, 18.157],
  ["M7", 174.308, 25.157],
  ["M7", 172.004, 11.157],
  ["M7", 172.004, 18.157],
  ["M7", 172.004, 25.157],
  ["M7", 169.700, 11.157],
  ["M7", 169.700, 18.157],
  ["M7", 169.700, 25.157],
  ["M7", 167.396, 11.157],
  ["M7", 167.396, 18.157],
  ["M7", 167.396, 25.157],
  ["M7", 66.020, 47.472],
  ["M7", 66.020, 54.472],
  ["M7", 66.020, 61.472],
  ["M7", 63.716, 47.472],
  ["M7", 63.716, 54.472],
  ["M7", 63.716, 61.472],
  ["M7", 61.412, 47.472],
  ["M7", 61.412, 54.472],
  ["M7", 61.412, 61.472],
  ["M7", 59.108, 47.472],
  ["M7", 59.108, 54.472],
  ["M7", 59.108, 61.472],
  ["M7", 56.804, 47.472],
  ["M7", 56.804, 54.472],
  ["M7", 56.804, 61.472],
  ["M7", 54.500, 47.472],
  ["M7", 54.500, 54.472],
  ["M7", 54.500, 61.472],
  ["M7", 52.196, 47.472],
  ["M7", 52.196, 54.472],
  ["M7", 52.196, 61.472],
  ["M7", 142.052, 47.472],
  ["M7", 142.052, 54.472],
  ["M7", 142.052, 61.472],
  ["M7", 139.748, 47.472],
  ["M7", 139.748, 54.472],
  ["M7", 139.748, 61.472],
  ["M7", 137.444, 47.472],
  ["M7", 137.444, 54.472],
  ["M7", 137.444, 61.472],
  ["M7", 135.140, 47.472],
  ["M7", 135.140, 54.472],
  ["M7", 135.140, 61.472],
  ["M7", 132.836, 47.472],
  ["M7", 132.836, 54.472],
  ["M7", 132.836, 61.472],
  ["M7", 130.532, 47.472],
  ["M7", 130.532, 54.472],
  ["M7", 130.532, 61.472],
  ["M7", 128.228, 47.472],
  ["M7", 128.228, 54.472],
  ["M7", 128.228, 61.472],
  ["M7", 220.388, 47.472],
  ["M7", 220.388, 54.472],
  ["M7", 220.388, 61.472],
  ["M7", 218.084, 47.472],
  ["M7", 218.084, 54.472],
  ["M7", 218.084, 61.472],
  ["M7", 215.780, 47.472],
  ["M7", 215.780, 54.472],
  ["M7", 215.780, 61.472],
  ["M7", 213.476, 47.472],
  ["M7", 213.476, 54.472],
  ["M7", 213.476, 61.472],
  ["M7", 211.172, 47.472],
  ["M7", 211.172, 54.472],
  ["M7", 211.172, 61.472],
  ["M7", 208.868, 47.472],
  ["M7", 208.868, 54.472],
  ["M7", 208.868, 61.472],
  ["M7", 206.564, 47.472],
  ["M7", 206.564, 54.472],
  ["M7", 206.564, 61.472],
  ["M7", 26.852, 83.787],
  ["M7", 26.852, 90.787],
  ["M7", 26.852, 97.787],
  ["M7", 24.548, 83.787],
  ["M7", 24.548, 90.787],
  ["M7", 24.548, 97.787],
  ["M7", 22.244, 83.787],
  ["M7", 22.244, 90.787],
  ["M7", 22.244, 97.787],
  ["M7", 19.940, 83.787],
  ["M7", 19.940, 90.787],
  ["M7", 19.940, 97.787],
  ["M7", 17.636, 83.787],
  ["M7", 17.636, 90.787],
  ["M7", 17.636, 97.787],
  ["M7", 15.332, 83.787],
  ["M7", 15.332, 90.787],
  ["M7", 15.332, 97.787],
  ["M7", 13.028, 83.787],
  ["M7", 13.028, 90.787],
  ["M7", 13.028, 97.787],
  ["M7", 102.884, 83.787],
  ["M7", 102.884, 90.787],
  ["M7", 102.884, 97.787],
  ["M7", 100.580, 83.787],
  ["M7", 100.580, 90.787],
  ["M7", 100.580, 97.787],
  ["M7", 98.276, 83.787],
  ["M7", 98.276, 90.787],
  ["M7", 98.276, 97.787],
  ["M7", 95.972, 83.787],
  ["M7", 95.972, 90.787],
  ["M7", 95.972, 97.787],
  ["M7", 93.668, 83.787],
  ["M7", 93.668, 90.787],
  ["M7", 93.668, 97.787],
  ["M7", 91.364, 83.787],
  ["M7", 91.364, 90.787],
  ["M7", 91.364, 97.787],
  ["M7", 89.060, 83.787],
  ["M7", 89.060, 90.787],
  ["M7", 89.060, 97.787],
  ["M7", 181.220, 83.787],
  ["M7", 181.220, 90.787],
  ["M7", 181.220, 97.787],
  ["M7", 178.916, 83.787],
  ["M7", 178.916, 90.787],
  ["M7", 178.916, 97.787],
  ["M7", 176.612, 83.787],
  ["M7", 176.612, 90.787],
  ["M7", 176.612, 97.787],
  ["M7", 174.308, 83.787],
  ["M7", 174.308, 90.787],
  ["M7", 174.308, 97.787],
  ["M7", 172.004, 83.787],
  ["M7", 172.004, 90.787],
  ["M7", 172.004, 97.787],
  ["M7", 169.700, 83.787],
  ["M7", 169.700, 90.787],
  ["M7", 169.700, 97.787],
  ["M7", 167.396, 83.787],
  ["M7", 167.396, 90.787],
  ["M7", 167.396, 97.787],
  ["M7", 66.020, 120.102],
  ["M7", 66.020, 127.102],
  ["M7", 66.020, 134.102],
  ["M7", 63.716, 120.102],
  ["M7", 63.716, 127.102],
  ["M7", 63.716, 134.102],
  ["M7", 61.412, 120.102],
  ["M7", 61.412, 127.102],
  ["M7", 61.412, 134.102],
  ["M7", 59.108, 120.102],
  ["M7", 59.108, 127.102],
  ["M7", 59.108, 134.102],
  ["M7", 56.804, 120.102],
  ["M7", 56.804, 127.102],
  ["M7", 56.804, 134.102],
  ["M7", 54.500, 120.102],
  ["M7", 54.500, 127.102],
  ["M7", 54.500, 134.102],
  ["M7", 52.196, 120.102],
  ["M7", 52.196, 127.102],
  ["M7", 52.196, 134.102],
  ["M7", 142.052, 120.102],
  ["M7", 142.052, 127.102],
  ["M7", 142.052, 134.102],
  ["M7", 139.748, 120.102],
  ["M7", 139.748, 127.102],
  ["M7", 139.748, 134.102],
  ["M7", 137.444, 120.102],
  ["M7", 137.444, 127.102],
  ["M7", 137.444, 134.102],
  ["M7", 135.140, 120.102],
  ["M7", 135.140, 127.102],
  ["M7", 135.140, 134.102],
  ["M7", 132.836, 120.102],
  ["M7", 132.836, 127.102],
  ["M7", 132.836, 134.102],
  ["M7", 130.532, 120.102],
  ["M7", 130.532, 127.102],
  ["M7", 130.532, 134.102],
  ["M7", 128.228, 120.102],
  ["M7", 128.228, 127.102],
  ["M7", 128.228, 134.102],
  ["M7", 220.388, 120.102],
  ["M7", 220.388, 127.102],
  ["M7", 220.388, 134.102],
  ["M7", 218.084, 120.102],
  ["M7", 218.084, 127.102],
  ["M7", 218.084, 134.102],
  ["M7", 215.780, 120.102],
  ["M7", 215.780, 127.102],
  ["M7", 215.780, 134.102],
  ["M7", 213.476, 120.102],
  ["M7", 213.476, 127.102],
  ["M7", 213.476, 134.102],
  ["M7", 211.172, 120.102],
  ["M7", 211.172, 127.102],
  ["M7", 211.172, 134.102],
  ["M7", 208.868, 120.102],
  ["M7", 208.868, 127.102],
  ["M7", 208.868, 134.102],
  ["M7", 206.564, 120.102],
  ["M7", 206.564, 127.102],
  ["M7", 206.564, 134.102],
]
sources.VSS = [
  ["M7", 64.868, 11.157],
  ["M7", 64.868, 18.157],
  ["M7", 64.868, 25.157],
  ["M7", 62.564, 11.157],
  ["M7", 62.564, 18.157],
  ["M7", 62.564, 25.157],
  ["M7", 60.260, 11.157],
  ["M7", 60.260, 18.157],
  ["M7", 60.260, 25.157],
  ["M7", 57.956, 11.157],
  ["M7", 57.956, 18.157],
  ["M7", 57.956, 25.157],
  ["M7", 55.652, 11.157],
  ["M7", 55.652, 18.157],
  ["M7", 55.652, 25.157],
  ["M7", 53.348, 11.157],
  ["M7", 53.348, 18.157],
  ["M7", 53.348, 25.157],
  ["M7", 51.044, 11.157],
  ["M7", 51.044, 18.157],
  ["M7", 51.044, 25.157],
  ["M7", 143.204, 11.157],
  ["M7", 143.204, 18.157],
  ["M7", 143.204, 25.157],
  ["M7", 140.900, 11.157],
  ["M7", 140.900, 18.157],
  ["M7", 140.900, 25.157],
  ["M7", 138.596, 11.157],
  ["M7", 138.596, 18.157],
  ["M7", 138.596, 25.157],
  ["M7", 136.292, 11.157],
  ["M7", 136.292, 18.157],
  ["M7", 136.292, 25.157],
  ["M7", 133.988, 11.157],
  ["M7", 133.988, 18.157],
  ["M7", 133.988, 25.157],
  ["M7", 131.684, 11.157],
  ["M7", 131.684, 18.157],
  ["M7", 131.684, 25.157],
  ["M7", 129.380, 11.157],
  ["M7", 129.380, 18.157],
  ["M7", 129.380, 25.157],
  ["M7", 219.236, 11.157],
  ["M7", 219.236, 18.157],
  ["M7", 219.236, 25.157],
  ["M7", 216.932, 11.157],
  ["M7", 216.932, 18.157],
  ["M7", 216.932, 25.157],
  ["M7", 214.628, 11.157],
  ["M7", 214.628, 18.157],
  ["M7", 214.628, 25.157],
  ["M7", 212.324, 11.157],
  ["M7", 212.324, 18.157],
  ["M7", 212.324, 25.157],
  ["M7", 210.020, 11.157],
  ["M7", 210.020, 18.157],
  ["M7", 210.020, 25.157],
  ["M7", 207.716, 11.157],
  ["M7", 207.716, 18.157],
  ["M7", 207.716, 25.157],
  ["M7", 205.412, 11.157],
  ["M7", 205.412, 18.157],
  ["M7", 205.412, 25.157],
  ["M7", 25.700, 47.472],
  ["M7", 25.700, 54.472],
  ["M7", 25.700, 61.472],
  ["M7", 23.396, 47.472],
  ["M7", 23.396, 54.472],
  ["M7", 23.396, 61.472],
  ["M7", 21.092, 47.472],
  ["M7", 21.092, 54.472],
  ["M7", 21.092, 61.472],
  ["M7", 18.788, 47.472],
  ["M7", 18.788, 54.472],
  ["M7", 18.788, 61.472],
  ["M7", 16.484, 47.472],
  ["M7", 16.484, 54.472],
  ["M7", 16.484, 61.472],
  ["M7", 14.180, 47.472],
  ["M7", 14.180, 54.472],
  ["M7", 14.180, 61.472],
  ["M7", 11.876, 47.472],
  ["M7", 11.876, 54.472],
  ["M7", 11.876, 61.472],
  ["M7", 104.036, 47.472],
  ["M7", 104.036, 54.472],
  ["M7", 104.036, 61.472],
  ["M7", 101.732, 47.472],
  ["M7", 101.732, 54.472],
  ["M7", 101.732, 61.472],
  ["M7", 99.428, 47.472],
  ["M7", 99.428, 54.472],
  ["M7", 99.428, 61.472],
  ["M7", 97.124, 47.472],
  ["M7", 97.124, 54.472],
  ["M7", 97.124, 61.472],
  ["M7", 94.820, 47.472],
  ["M7", 94.820, 54.472],
  ["M7", 94.820, 61.472],
  ["M7", 92.516, 47.472],
  ["M7", 92.516, 54.472],
  ["M7", 92.516, 61.472],
  ["M7", 90.212, 47.472],
  ["M7", 90.212, 54.472],
  ["M7", 90.212, 61.472],
  ["M7", 180.068, 47.472],
  ["M7", 180.068, 54.472],
  ["M7", 180.068, 61.472],
  ["M7", 177.764, 47.472],
  ["M7", 177.764, 54.472],
  ["M7", 177.764, 61.472],
  ["M7", 175.460, 47.472],
  ["M7", 175.460, 54.472],
  ["M7", 175.460, 61.472],
  ["M7", 173.156, 47.472],
  ["M7", 173.156, 54.472],
  ["M7", 173.156, 61.472],
  ["M7", 170.852, 47.472],
  ["M7", 170.852, 54.472],
  ["M7", 170.852, 61.472],
  ["M7", 168.548, 47.472],
  ["M7", 168.548, 54.472],
  ["M7", 168.548, 61.472],
  ["M7", 64.868, 83.787],
  ["M7", 64.868, 90.787],
  ["M7", 64.868, 97.787],
  ["M7", 62.564, 83.787],
  ["M7", 62.564, 90.787],
  ["M7", 62.564, 97.787],
  ["M7", 60.260, 83.787],
  ["M7", 60.260, 90.787],
  ["M7", 60.260, 97.787],
  ["M7", 57.956, 83.787],
  ["M7", 57.956, 90.787],
  ["M7", 57.956, 97.787],
  ["M7", 55.652, 83.787],
  ["M7", 55.652, 90.787],
  ["M7", 55.652, 97.787],
  ["M7", 53.348, 83.787],
  ["M7", 53.348, 90.787],
  ["M7", 53.348, 97.787],
  ["M7", 51.044, 83.787],
  ["M7", 51.044, 90.787],
  ["M7", 51.044, 97.787],
  ["M7", 143.204, 83.787],
  ["M7", 143.204, 90.787],
  ["M7", 143.204, 97.787],
  ["M7", 140.900, 83.787],
  ["M7", 140.900, 90.787],
  ["M7", 140.900, 97.787],
  ["M7", 138.596, 83.787],
  ["M7", 138.596, 90.787],
  ["M7", 138.596, 97.787],
  ["M7", 136.292, 83.787],
  ["M7", 136.292, 90.787],
  ["M7", 136.292, 97.787],
  ["M7", 133.988, 83.787],
  ["M7", 133.988, 90.787],
  ["M7", 133.988, 97.787],
  ["M7", 131.684, 83.787],
  ["M7", 131.684, 90.787],
  ["M7", 131.684, 97.787],
  ["M7", 129.380, 83.787],
  ["M7", 129.380, 90.787],
  ["M7", 129.380, 97.787],
  ["M7", 219.236, 83.787],
  ["M7", 219.236, 90.787],
  ["M7", 219.236, 97.787],
  ["M7", 216.932, 83.787],
  ["M7", 216.932, 90.787],
  ["M7", 216.932, 97.787],
  ["M7", 214.628, 83.787],
  ["M7", 214.628, 90.787],
  ["M7", 214.628, 97.787],
  ["M7", 212.324, 83.787],
  ["M7", 212.324, 90.787],
  ["M7", 212.324, 97.787],
  ["M7", 210.020, 83.787],
  ["M7", 210.020, 90.787],
  ["M7", 210.020, 97.787],
  ["M7", 207.716, 83.787],
  ["M7", 207.716, 90.787],
  ["M7", 207.716, 97.787],
  ["M7", 205.412, 83.787],
  ["M7", 205.412, 90.787],
  ["M7", 205.412, 97.787],
  ["M7", 25.700, 120.102],
  ["M7", 25.700, 127.102],
  ["M7", 25.700, 134.102],
  ["M7", 23.396, 120.102],
  ["M7", 23.396, 127.102],
  ["M7", 23.396, 134.102],
  ["M7", 21.092, 120.102],
  ["M7", 21.092, 127.102],
  ["M7", 21.092, 134.102],
  ["M7", 18.788, 120.102],
  ["M7", 18.788, 127.102],
  ["M7", 18.788, 134.102],
  ["M7", 16.484, 120.102],
  ["M7", 16.484, 127.102],
  ["M7", 16.484, 134.102],
  ["M7", 14.180, 120.102],
  ["M7", 14.180, 127.102],
  ["M7", 14.180, 134.102],
  ["M7", 11.876, 120.102],
  ["M7", 11.876, 127.102],
  ["M7", 11.876, 134.102],
  ["M7", 104.036, 120.102],
  ["M7", 104.036, 127.102],
  ["M7", 104.036, 134.102],
  ["M7", 101.732, 120.102],
  ["M7", 101.732, 127.102],
  ["M7", 101.732, 134.102],
  ["M7", 99.428, 120.102],
  ["M7", 99.428, 127.102],
  ["M7", 99.428, 134.102],
  ["M7", 97.124, 120.102],
  ["M7", 97.124, 127.102],
  ["M7", 97.124, 134.102],
  ["M7", 94.820, 120.102],
  ["M7", 94.820, 127.102],
  ["M7", 94.820, 134.102],
  ["M7", 92.516, 120.102],
  ["M7", 92.516, 127.102],
  ["M7", 92.516, 134.102],
  ["M7", 90.212, 120.102],
  ["M7", 90.212, 127.102],
  ["M7", 90.212, 134.102],
  ["M7", 180.068, 120.102],
  ["M7", 180.068, 127.102],
  ["M7", 180.068, 134.102],
  ["M7", 177.764, 120.102],
  ["M7", 177.764, 127.102],
  ["M7", 177.764, 134.102],
  ["M7", 175.460, 120.102],
  ["M7", 175.460, 127.102],
  ["M7", 175.460, 134.102],
  ["M7", 173.156, 120.102],
  ["M7", 173.156, 127.102],
  ["M7", 173.156, 134.102],
  ["M7", 170.852, 120.102],
  ["M7", 170.852, 127.102],
  ["M7", 170.852, 134.102],
  ["M7", 168.548, 120.102],
  ["M7", 168.548, 127.102],
  ["M7", 168.548, 134.102],
]

