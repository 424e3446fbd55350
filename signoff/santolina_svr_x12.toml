include = ["signoff/santolina_svr_x12.limits.toml"]
design = "designs/santolina_svr_x12.json"

# LAYOUT
# The layout build that is judged, and the lane's views from its own build: signoff run ...
# -D flow_build=DIR -D lane_views=DIR judges others.
[vars]
flow_build = "build/santolina_svr_x12"
lane_views = "build/svr_lane_x12/views"
lane_report = "build/signoff/svr_lane_x12/report.json"

# MODES: the SDC takes the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "689.655" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "689.655" }

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/final.def"
gds = "$flow_build/final.gds"

# PLATFORM
# The flow cuts the kit's technology LEF down to seven routing layers. This list replaces the kit's, so the cell
# LEFs of every threshold flavour and the lane's abstract stand here too.
[platform]
lef = [
    "$flow_build/platform/tech.lef",
    "$flow_build/platform/asap7sc7p5t_28_R_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$flow_build/platform/fakeram7_256x32.lef",
    "$lane_views/svr_lane_x12.lef",
]

# The frame buffer's SRAMs, simulated with the kit's model.
[[macro]]
name = "fakeram7_256x32"

# The hardened lane, timed at the top by its own Liberty at each corner, and judged at its level
# by the lane's own sign-off run (-D lane_report=FILE where that run stands elsewhere). The typical
# view serves power and the TT corner.
[[macro]]
name = "svr_lane_x12"
lef = "$lane_views/svr_lane_x12.lef"
gds = "$lane_views/svr_lane_x12.gds"
lib = { slow = "$lane_views/svr_lane_x12_slow.lib", typical = "$lane_views/svr_lane_x12_typical.lib", fast = "$lane_views/svr_lane_x12_fast.lib" }
report = "$lane_report"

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
reason = "the top's scan flops are swapped in and stitched during layout, behind each lane's own segment on chains 0 to 11, and the RTL has the ports with scan_in[15:12] unread and scan_out[15:12] tied low"

# POWER
[power]
# Bump feed points of the slice, written by flow/bumps.tcl into power_sources.toml of the layout
# build and copied here from it; scripts/power_sources.py --build FILE --config THIS compares the
# two. A chessboard of 8 by 6 bumps over the die, one a rail per 2,500 um2, each over a 16 um pad
# that lands on every M7 strap of its rail under it, at three heights.
sources.VDD = [
  ["M7", 26.852, 8.750],
  ["M7", 26.852, 15.750],
  ["M7", 26.852, 22.750],
  ["M7", 24.548, 8.750],
  ["M7", 24.548, 15.750],
  ["M7", 24.548, 22.750],
  ["M7", 22.244, 8.750],
  ["M7", 22.244, 15.750],
  ["M7", 22.244, 22.750],
  ["M7", 19.940, 8.750],
  ["M7", 19.940, 15.750],
  ["M7", 19.940, 22.750],
  ["M7", 17.636, 8.750],
  ["M7", 17.636, 15.750],
  ["M7", 17.636, 22.750],
  ["M7", 15.332, 8.750],
  ["M7", 15.332, 15.750],
  ["M7", 15.332, 22.750],
  ["M7", 13.028, 8.750],
  ["M7", 13.028, 15.750],
  ["M7", 13.028, 22.750],
  ["M7", 100.580, 8.750],
  ["M7", 100.580, 15.750],
  ["M7", 100.580, 22.750],
  ["M7", 98.276, 8.750],
  ["M7", 98.276, 15.750],
  ["M7", 98.276, 22.750],
  ["M7", 95.972, 8.750],
  ["M7", 95.972, 15.750],
  ["M7", 95.972, 22.750],
  ["M7", 93.668, 8.750],
  ["M7", 93.668, 15.750],
  ["M7", 93.668, 22.750],
  ["M7", 91.364, 8.750],
  ["M7", 91.364, 15.750],
  ["M7", 91.364, 22.750],
  ["M7", 89.060, 8.750],
  ["M7", 89.060, 15.750],
  ["M7", 89.060, 22.750],
  ["M7", 86.756, 8.750],
  ["M7", 86.756, 15.750],
  ["M7", 86.756, 22.750],
  ["M7", 176.612, 8.750],
  ["M7", 176.612, 15.750],
  ["M7", 176.612, 22.750],
  ["M7", 174.308, 8.750],
  ["M7", 174.308, 15.750],
  ["M7", 174.308, 22.750],
  ["M7", 172.004, 8.750],
  ["M7", 172.004, 15.750],
  ["M7", 172.004, 22.750],
  ["M7", 169.700, 8.750],
  ["M7", 169.700, 15.750],
  ["M7", 169.700, 22.750],
  ["M7", 167.396, 8.750],
  ["M7", 167.396, 15.750],
  ["M7", 167.396, 22.750],
  ["M7", 165.092, 8.750],
  ["M7", 165.092, 15.750],
  ["M7", 165.092, 22.750],
  ["M7", 162.788, 8.750],
  ["M7", 162.788, 15.750],
  ["M7", 162.788, 22.750],
  ["M7", 252.644, 8.750],
  ["M7", 252.644, 15.750],
  ["M7", 252.644, 22.750],
  ["M7", 250.340, 8.750],
  ["M7", 250.340, 15.750],
  ["M7", 250.340, 22.750],
  ["M7", 248.036, 8.750],
  ["M7", 248.036, 15.750],
  ["M7", 248.036, 22.750],
  ["M7", 245.732, 8.750],
  ["M7", 245.732, 15.750],
  ["M7", 245.732, 22.750],
  ["M7", 243.428, 8.750],
  ["M7", 243.428, 15.750],
  ["M7", 243.428, 22.750],
  ["M7", 241.124, 8.750],
  ["M7", 241.124, 15.750],
  ["M7", 241.124, 22.750],
  ["M7", 238.820, 8.750],
  ["M7", 238.820, 15.750],
  ["M7", 238.820, 22.750],
  ["M7", 63.716, 40.250],
  ["M7", 63.716, 47.250],
  ["M7", 63.716, 54.250],
  ["M7", 61.412, 40.250],
  ["M7", 61.412, 47.250],
  ["M7", 61.412, 54.250],
  ["M7", 59.108, 40.250],
  ["M7", 59.108, 47.250],
  ["M7", 59.108, 54.250],
  ["M7", 56.804, 40.250],
  ["M7", 56.804, 47.250],
  ["M7", 56.804, 54.250],
  ["M7", 54.500, 40.250],
  ["M7", 54.500, 47.250],
  ["M7", 54.500, 54.250],
  ["M7", 52.196, 40.250],
  ["M7", 52.196, 47.250],
  ["M7", 52.196, 54.250],
  ["M7", 49.892, 40.250],
  ["M7", 49.892, 47.250],
  ["M7", 49.892, 54.250],
  ["M7", 139.748, 40.250],
  ["M7", 139.748, 47.250],
  ["M7", 139.748, 54.250],
  ["M7", 137.444, 40.250],
  ["M7", 137.444, 47.250],
  ["M7", 137.444, 54.250],
  ["M7", 135.140, 40.250],
  ["M7", 135.140, 47.250],
  ["M7", 135.140, 54.250],
  ["M7", 132.836, 40.250],
  ["M7", 132.836, 47.250],
  ["M7", 132.836, 54.250],
  ["M7", 130.532, 40.250],
  ["M7", 130.532, 47.250],
  ["M7", 130.532, 54.250],
  ["M7", 128.228, 40.250],
  ["M7", 128.228, 47.250],
  ["M7", 128.228, 54.250],
  ["M7", 125.924, 40.250],
  ["M7", 125.924, 47.250],
  ["M7", 125.924, 54.250],
  ["M7", 215.780, 40.250],
  ["M7", 215.780, 47.250],
  ["M7", 215.780, 54.250],
  ["M7", 213.476, 40.250],
  ["M7", 213.476, 47.250],
  ["M7", 213.476, 54.250],
  ["M7", 211.172, 40.250],
  ["M7", 211.172, 47.250],
  ["M7", 211.172, 54.250],
  ["M7", 208.868, 40.250],
  ["M7", 208.868, 47.250],
  ["M7", 208.868, 54.250],
  ["M7", 206.564, 40.250],
  ["M7", 206.564, 47.250],
  ["M7", 206.564, 54.250],
  ["M7", 204.260, 40.250],
  ["M7", 204.260, 47.250],
  ["M7", 204.260, 54.250],
  ["M7", 201.956, 40.250],
  ["M7", 201.956, 47.250],
  ["M7", 201.956, 54.250],
  ["M7", 289.508, 40.250],
  ["M7", 289.508, 47.250],
  ["M7", 289.508, 54.250],
  ["M7", 287.204, 40.250],
  ["M7", 287.204, 47.250],
  ["M7", 287.204, 54.250],
  ["M7", 284.900, 40.250],
  ["M7", 284.900, 47.250],
  ["M7", 284.900, 54.250],
  ["M7", 282.596, 40.250],
  ["M7", 282.596, 47.250],
  ["M7", 282.596, 54.250],
  ["M7", 280.292, 40.250],
  ["M7", 280.292, 47.250],
  ["M7", 280.292, 54.250],
  ["M7", 277.988, 40.250],
  ["M7", 277.988, 47.250],
  ["M7", 277.988, 54.250],
  ["M7", 275.684, 40.250],
  ["M7", 275.684, 47.250],
  ["M7", 275.684, 54.250],
  ["M7", 26.852, 71.750],
  ["M7", 26.852, 78.750],
  ["M7", 26.852, 85.750],
  ["M7", 24.548, 71.750],
  ["M7", 24.548, 78.750],
  ["M7", 24.548, 85.750],
  ["M7", 22.244, 71.750],
  ["M7", 22.244, 78.750],
  ["M7", 22.244, 85.750],
  ["M7", 19.940, 71.750],
  ["M7", 19.940, 78.750],
  ["M7", 19.940, 85.750],
  ["M7", 17.636, 71.750],
  ["M7", 17.636, 78.750],
  ["M7", 17.636, 85.750],
  ["M7", 15.332, 71.750],
  ["M7", 15.332, 78.750],
  ["M7", 15.332, 85.750],
  ["M7", 13.028, 71.750],
  ["M7", 13.028, 78.750],
  ["M7", 13.028, 85.750],
  ["M7", 100.580, 71.750],
  ["M7", 100.580, 78.750],
  ["M7", 100.580, 85.750],
  ["M7", 98.276, 71.750],
  ["M7", 98.276, 78.750],
  ["M7", 98.276, 85.750],
  ["M7", 95.972, 71.750],
  ["M7", 95.972, 78.750],
  ["M7", 95.972, 85.750],
  ["M7", 93.668, 71.750],
  ["M7", 93.668, 78.750],
  ["M7", 93.668, 85.750],
  ["M7", 91.364, 71.750],
  ["M7", 91.364, 78.750],
  ["M7", 91.364, 85.750],
  ["M7", 89.060, 71.750],
  ["M7", 89.060, 78.750],
  ["M7", 89.060, 85.750],
  ["M7", 86.756, 71.750],
  ["M7", 86.756, 78.750],
  ["M7", 86.756, 85.750],
  ["M7", 176.612, 71.750],
  ["M7", 176.612, 78.750],
  ["M7", 176.612, 85.750],
  ["M7", 174.308, 71.750],
  ["M7", 174.308, 78.750],
  ["M7", 174.308, 85.750],
  ["M7", 172.004, 71.750],
  ["M7", 172.004, 78.750],
  ["M7", 172.004, 85.750],
  ["M7", 169.700, 71.750],
  ["M7", 169.700, 78.750],
  ["M7", 169.700, 85.750],
  ["M7", 167.396, 71.750],
  ["M7", 167.396, 78.750],
  ["M7", 167.396, 85.750],
  ["M7", 165.092, 71.750],
  ["M7", 165.092, 78.750],
  ["M7", 165.092, 85.750],
  ["M7", 162.788, 71.750],
  ["M7", 162.788, 78.750],
  ["M7", 162.788, 85.750],
  ["M7", 252.644, 71.750],
  ["M7", 252.644, 78.750],
  ["M7", 252.644, 85.750],
  ["M7", 250.340, 71.750],
  ["M7", 250.340, 78.750],
  ["M7", 250.340, 85.750],
  ["M7", 248.036, 71.750],
  ["M7", 248.036, 78.750],
  ["M7", 248.036, 85.750],
  ["M7", 245.732, 71.750],
  ["M7", 245.732, 78.750],
  ["M7", 245.732, 85.750],
  ["M7", 243.428, 71.750],
  ["M7", 243.428, 78.750],
  ["M7", 243.428, 85.750],
  ["M7", 241.124, 71.750],
  ["M7", 241.124, 78.750],
  ["M7", 241.124, 85.750],
  ["M7", 238.820, 71.750],
  ["M7", 238.820, 78.750],
  ["M7", 238.820, 85.750],
  ["M7", 63.716, 103.250],
  ["M7", 63.716, 110.250],
  ["M7", 63.716, 117.250],
  ["M7", 61.412, 103.250],
  ["M7", 61.412, 110.250],
  ["M7", 61.412, 117.250],
  ["M7", 59.108, 103.250],
  ["M7", 59.108, 110.250],
  ["M7", 59.108, 117.250],
  ["M7", 56.804, 103.250],
  ["M7", 56.804, 110.250],
  ["M7", 56.804, 117.250],
  ["M7", 54.500, 103.250],
  ["M7", 54.500, 110.250],
  ["M7", 54.500, 117.250],
  ["M7", 52.196, 103.250],
  ["M7", 52.196, 110.250],
  ["M7", 52.196, 117.250],
  ["M7", 49.892, 103.250],
  ["M7", 49.892, 110.250],
  ["M7", 49.892, 117.250],
  ["M7", 139.748, 103.250],
  ["M7", 139.748, 110.250],
  ["M7", 139.748, 117.250],
  ["M7", 137.444, 103.250],
  ["M7", 137.444, 110.250],
  ["M7", 137.444, 117.250],
  ["M7", 135.140, 103.250],
  ["M7", 135.140, 110.250],
  ["M7", 135.140, 117.250],
  ["M7", 132.836, 103.250],
  ["M7", 132.836, 110.250],
  ["M7", 132.836, 117.250],
  ["M7", 130.532, 103.250],
  ["M7", 130.532, 110.250],
  ["M7", 130.532, 117.250],
  ["M7", 128.228, 103.250],
  ["M7", 128.228, 110.250],
  ["M7", 128.228, 117.250],
  ["M7", 125.924, 103.250],
  ["M7", 125.924, 110.250],
  ["M7", 125.924, 117.250],
  ["M7", 215.780, 103.250],
  ["M7", 215.780, 110.250],
  ["M7", 215.780, 117.250],
  ["M7", 213.476, 103.250],
  ["M7", 213.476, 110.250],
  ["M7", 213.476, 117.250],
  ["M7", 211.172, 103.250],
  ["M7", 211.172, 110.250],
  ["M7", 211.172, 117.250],
  ["M7", 208.868, 103.250],
  ["M7", 208.868, 110.250],
  ["M7", 208.868, 117.250],
  ["M7", 206.564, 103.250],
  ["M7", 206.564, 110.250],
  ["M7", 206.564, 117.250],
  ["M7", 204.260, 103.250],
  ["M7", 204.260, 110.250],
  ["M7", 204.260, 117.250],
  ["M7", 201.956, 103.250],
  ["M7", 201.956, 110.250],
  ["M7", 201.956, 117.250],
  ["M7", 289.508, 103.250],
  ["M7", 289.508, 110.250],
  ["M7", 289.508, 117.250],
  ["M7", 287.204, 103.250],
  ["M7", 287.204, 110.250],
  ["M7", 287.204, 117.250],
  ["M7", 284.900, 103.250],
  ["M7", 284.900, 110.250],
  ["M7", 284.900, 117.250],
  ["M7", 282.596, 103.250],
  ["M7", 282.596, 110.250],
  ["M7", 282.596, 117.250],
  ["M7", 280.292, 103.250],
  ["M7", 280.292, 110.250],
  ["M7", 280.292, 117.250],
  ["M7", 277.988, 103.250],
  ["M7", 277.988, 110.250],
  ["M7", 277.988, 117.250],
  ["M7", 275.684, 103.250],
  ["M7", 275.684, 110.250],
  ["M7", 275.684, 117.250],
  ["M7", 26.852, 134.750],
  ["M7", 26.852, 141.750],
  ["M7", 26.852, 148.750],
  ["M7", 24.548, 134.750],
  ["M7", 24.548, 141.750],
  ["M7", 24.548, 148.750],
  ["M7", 22.244, 134.750],
  ["M7", 22.244, 141.750],
  ["M7", 22.244, 148.750],
  ["M7", 19.940, 134.750],
  ["M7", 19.940, 141.750],
  ["M7", 19.940, 148.750],
  ["M7", 17.636, 134.750],
  ["M7", 17.636, 141.750],
  ["M7", 17.636, 148.750],
  ["M7", 15.332, 134.750],
  ["M7", 15.332, 141.750],
  ["M7", 15.332, 148.750],
  ["M7", 13.028, 134.750],
  ["M7", 13.028, 141.750],
  ["M7", 13.028, 148.750],
  ["M7", 100.580, 134.750],
  ["M7", 100.580, 141.750],
  ["M7", 100.580, 148.750],
  ["M7", 98.276, 134.750],
  ["M7", 98.276, 141.750],
  ["M7", 98.276, 148.750],
  ["M7", 95.972, 134.750],
  ["M7", 95.972, 141.750],
  ["M7", 95.972, 148.750],
  ["M7", 93.668, 134.750],
  ["M7", 93.668, 141.750],
  ["M7", 93.668, 148.750],
  ["M7", 91.364, 134.750],
  ["M7", 91.364, 141.750],
  ["M7", 91.364, 148.750],
  ["M7", 89.060, 134.750],
  ["M7", 89.060, 141.750],
  ["M7", 89.060, 148.750],
  ["M7", 86.756, 134.750],
  ["M7", 86.756, 141.750],
  ["M7", 86.756, 148.750],
  ["M7", 176.612, 134.750],
  ["M7", 176.612, 141.750],
  ["M7", 176.612, 148.750],
  ["M7", 174.308, 134.750],
  ["M7", 174.308, 141.750],
  ["M7", 174.308, 148.750],
  ["M7", 172.004, 134.750],
  ["M7", 172.004, 141.750],
  ["M7", 172.004, 148.750],
  ["M7", 169.700, 134.750],
  ["M7", 169.700, 141.750],
  ["M7", 169.700, 148.750],
  ["M7", 167.396, 134.750],
  ["M7", 167.396, 141.750],
  ["M7", 167.396, 148.750],
  ["M7", 165.092, 134.750],
  ["M7", 165.092, 141.750],
  ["M7", 165.092, 148.750],
  ["M7", 162.788, 134.750],
  ["M7", 162.788, 141.750],
  ["M7", 162.788, 148.750],
  ["M7", 252.644, 134.750],
  ["M7", 252.644, 141.750],
  ["M7", 252.644, 148.750],
  ["M7", 250.340, 134.750],
  ["M7", 250.340, 141.750],
  ["M7", 250.340, 148.750],
  ["M7", 248.036, 134.750],
  ["M7", 248.036, 141.750],
  ["M7", 248.036, 148.750],
  ["M7", 245.732, 134.750],
  ["M7", 245.732, 141.750],
  ["M7", 245.732, 148.750],
  ["M7", 243.428, 134.750],
  ["M7", 243.428, 141.750],
  ["M7", 243.428, 148.750],
  ["M7", 241.124, 134.750],
  ["M7", 241.124, 141.750],
  ["M7", 241.124, 148.750],
  ["M7", 238.820, 134.750],
  ["M7", 238.820, 141.750],
  ["M7", 238.820, 148.750],
  ["M7", 63.716, 166.250],
  ["M7", 63.716, 173.250],
  ["M7", 63.716, 180.250],
  ["M7", 61.412, 166.250],
  ["M7", 61.412, 173.250],
  ["M7", 61.412, 180.250],
  ["M7", 59.108, 166.250],
  ["M7", 59.108, 173.250],
  ["M7", 59.108, 180.250],
  ["M7", 56.804, 166.250],
  ["M7", 56.804, 173.250],
  ["M7", 56.804, 180.250],
  ["M7", 54.500, 166.250],
  ["M7", 54.500, 173.250],
  ["M7", 54.500, 180.250],
  ["M7", 52.196, 166.250],
  ["M7", 52.196, 173.250],
  ["M7", 52.196, 180.250],
  ["M7", 49.892, 166.250],
  ["M7", 49.892, 173.250],
  ["M7", 49.892, 180.250],
  ["M7", 139.748, 166.250],
  ["M7", 139.748, 173.250],
  ["M7", 139.748, 180.250],
  ["M7", 137.444, 166.250],
  ["M7", 137.444, 173.250],
  ["M7", 137.444, 180.250],
  ["M7", 135.140, 166.250],
  ["M7", 135.140, 173.250],
  ["M7", 135.140, 180.250],
  ["M7", 132.836, 166.250],
  ["M7", 132.836, 173.250],
  ["M7", 132.836, 180.250],
  ["M7", 130.532, 166.250],
  ["M7", 130.532, 173.250],
  ["M7", 130.532, 180.250],
  ["M7", 128.228, 166.250],
  ["M7", 128.228, 173.250],
  ["M7", 128.228, 180.250],
  ["M7", 125.924, 166.250],
  ["M7", 125.924, 173.250],
  ["M7", 125.924, 180.250],
  ["M7", 215.780, 166.250],
  ["M7", 215.780, 173.250],
  ["M7", 215.780, 180.250],
  ["M7", 213.476, 166.250],
  ["M7", 213.476, 173.250],
  ["M7", 213.476, 180.250],
  ["M7", 211.172, 166.250],
  ["M7", 211.172, 173.250],
  ["M7", 211.172, 180.250],
  ["M7", 208.868, 166.250],
  ["M7", 208.868, 173.250],
  ["M7", 208.868, 180.250],
  ["M7", 206.564, 166.250],
  ["M7", 206.564, 173.250],
  ["M7", 206.564, 180.250],
  ["M7", 204.260, 166.250],
  ["M7", 204.260, 173.250],
  ["M7", 204.260, 180.250],
  ["M7", 201.956, 166.250],
  ["M7", 201.956, 173.250],
  ["M7", 201.956, 180.250],
  ["M7", 289.508, 166.250],
  ["M7", 289.508, 173.250],
  ["M7", 289.508, 180.250],
  ["M7", 287.204, 166.250],
  ["M7", 287.204, 173.250],
  ["M7", 287.204, 180.250],
  ["M7", 284.900, 166.250],
  ["M7", 284.900, 173.250],
  ["M7", 284.900, 180.250],
  ["M7", 282.596, 166.250],
  ["M7", 282.596, 173.250],
  ["M7", 282.596, 180.250],
  ["M7", 280.292, 166.250],
  ["M7", 280.292, 173.250],
  ["M7", 280.292, 180.250],
  ["M7", 277.988, 166.250],
  ["M7", 277.988, 173.250],
  ["M7", 277.988, 180.250],
  ["M7", 275.684, 166.250],
  ["M7", 275.684, 173.250],
  ["M7", 275.684, 180.250],
]
sources.VSS = [
  ["M7", 62.564, 8.750],
  ["M7", 62.564, 15.750],
  ["M7", 62.564, 22.750],
  ["M7", 60.260, 8.750],
  ["M7", 60.260, 15.750],
  ["M7", 60.260, 22.750],
  ["M7", 57.956, 8.750],
  ["M7", 57.956, 15.750],
  ["M7", 57.956, 22.750],
  ["M7", 55.652, 8.750],
  ["M7", 55.652, 15.750],
  ["M7", 55.652, 22.750],
  ["M7", 53.348, 8.750],
  ["M7", 53.348, 15.750],
  ["M7", 53.348, 22.750],
  ["M7", 51.044, 8.750],
  ["M7", 51.044, 15.750],
  ["M7", 51.044, 22.750],
  ["M7", 48.740, 8.750],
  ["M7", 48.740, 15.750],
  ["M7", 48.740, 22.750],
  ["M7", 138.596, 8.750],
  ["M7", 138.596, 15.750],
  ["M7", 138.596, 22.750],
  ["M7", 136.292, 8.750],
  ["M7", 136.292, 15.750],
  ["M7", 136.292, 22.750],
  ["M7", 133.988, 8.750],
  ["M7", 133.988, 15.750],
  ["M7", 133.988, 22.750],
  ["M7", 131.684, 8.750],
  ["M7", 131.684, 15.750],
  ["M7", 131.684, 22.750],
  ["M7", 129.380, 8.750],
  ["M7", 129.380, 15.750],
  ["M7", 129.380, 22.750],
  ["M7", 127.076, 8.750],
  ["M7", 127.076, 15.750],
  ["M7", 127.076, 22.750],
  ["M7", 124.772, 8.750],
  ["M7", 124.772, 15.750],
  ["M7", 124.772, 22.750],
  ["M7", 214.628, 8.750],
  ["M7", 214.628, 15.750],
  ["M7", 214.628, 22.750],
  ["M7", 212.324, 8.750],
  ["M7", 212.324, 15.750],
  ["M7", 212.324, 22.750],
  ["M7", 210.020, 8.750],
  ["M7", 210.020, 15.750],
  ["M7", 210.020, 22.750],
  ["M7", 207.716, 8.750],
  ["M7", 207.716, 15.750],
  ["M7", 207.716, 22.750],
  ["M7", 205.412, 8.750],
  ["M7", 205.412, 15.750],
  ["M7", 205.412, 22.750],
  ["M7", 203.108, 8.750],
  ["M7", 203.108, 15.750],
  ["M7", 203.108, 22.750],
  ["M7", 200.804, 8.750],
  ["M7", 200.804, 15.750],
  ["M7", 200.804, 22.750],
  ["M7", 290.660, 8.750],
  ["M7", 290.660, 15.750],
  ["M7", 290.660, 22.750],
  ["M7", 288.356, 8.750],
  ["M7", 288.356, 15.750],
  ["M7", 288.356, 22.750],
  ["M7", 286.052, 8.750],
  ["M7", 286.052, 15.750],
  ["M7", 286.052, 22.750],
  ["M7", 283.748, 8.750],
  ["M7", 283.748, 15.750],
  ["M7", 283.748, 22.750],
  ["M7", 281.444, 8.750],
  ["M7", 281.444, 15.750],
  ["M7", 281.444, 22.750],
  ["M7", 279.140, 8.750],
  ["M7", 279.140, 15.750],
  ["M7", 279.140, 22.750],
  ["M7", 276.836, 8.750],
  ["M7", 276.836, 15.750],
  ["M7", 276.836, 22.750],
  ["M7", 25.700, 40.250],
  ["M7", 25.700, 47.250],
  ["M7", 25.700, 54.250],
  ["M7", 23.396, 40.250],
  ["M7", 23.396, 47.250],
  ["M7", 23.396, 54.250],
  ["M7", 21.092, 40.250],
  ["M7", 21.092, 47.250],
  ["M7", 21.092, 54.250],
  ["M7", 18.788, 40.250],
  ["M7", 18.788, 47.250],
  ["M7", 18.788, 54.250],
  ["M7", 16.484, 40.250],
  ["M7", 16.484, 47.250],
  ["M7", 16.484, 54.250],
  ["M7", 14.180, 40.250],
  ["M7", 14.180, 47.250],
  ["M7", 14.180, 54.250],
  ["M7", 11.876, 40.250],
  ["M7", 11.876, 47.250],
  ["M7", 11.876, 54.250],
  ["M7", 101.732, 40.250],
  ["M7", 101.732, 47.250],
  ["M7", 101.732, 54.250],
  ["M7", 99.428, 40.250],
  ["M7", 99.428, 47.250],
  ["M7", 99.428, 54.250],
  ["M7", 97.124, 40.250],
  ["M7", 97.124, 47.250],
  ["M7", 97.124, 54.250],
  ["M7", 94.820, 40.250],
  ["M7", 94.820, 47.250],
  ["M7", 94.820, 54.250],
  ["M7", 92.516, 40.250],
  ["M7", 92.516, 47.250],
  ["M7", 92.516, 54.250],
  ["M7", 90.212, 40.250],
  ["M7", 90.212, 47.250],
  ["M7", 90.212, 54.250],
  ["M7", 87.908, 40.250],
  ["M7", 87.908, 47.250],
  ["M7", 87.908, 54.250],
  ["M7", 177.764, 40.250],
  ["M7", 177.764, 47.250],
  ["M7", 177.764, 54.250],
  ["M7", 175.460, 40.250],
  ["M7", 175.460, 47.250],
  ["M7", 175.460, 54.250],
  ["M7", 173.156, 40.250],
  ["M7", 173.156, 47.250],
  ["M7", 173.156, 54.250],
  ["M7", 170.852, 40.250],
  ["M7", 170.852, 47.250],
  ["M7", 170.852, 54.250],
  ["M7", 168.548, 40.250],
  ["M7", 168.548, 47.250],
  ["M7", 168.548, 54.250],
  ["M7", 166.244, 40.250],
  ["M7", 166.244, 47.250],
  ["M7", 166.244, 54.250],
  ["M7", 163.940, 40.250],
  ["M7", 163.940, 47.250],
  ["M7", 163.940, 54.250],
  ["M7", 251.492, 40.250],
  ["M7", 251.492, 47.250],
  ["M7", 251.492, 54.250],
  ["M7", 249.188, 40.250],
  ["M7", 249.188, 47.250],
  ["M7", 249.188, 54.250],
  ["M7", 246.884, 40.250],
  ["M7", 246.884, 47.250],
  ["M7", 246.884, 54.250],
  ["M7", 244.580, 40.250],
  ["M7", 244.580, 47.250],
  ["M7", 244.580, 54.250],
  ["M7", 242.276, 40.250],
  ["M7", 242.276, 47.250],
  ["M7", 242.276, 54.250],
  ["M7", 239.972, 40.250],
  ["M7", 239.972, 47.250],
  ["M7", 239.972, 54.250],
  ["M7", 62.564, 71.750],
  ["M7", 62.564, 78.750],
  ["M7", 62.564, 85.750],
  ["M7", 60.260, 71.750],
  ["M7", 60.260, 78.750],
  ["M7", 60.260, 85.750],
  ["M7", 57.956, 71.750],
  ["M7", 57.956, 78.750],
  ["M7", 57.956, 85.750],
  ["M7", 55.652, 71.750],
  ["M7", 55.652, 78.750],
  ["M7", 55.652, 85.750],
  ["M7", 53.348, 71.750],
  ["M7", 53.348, 78.750],
  ["M7", 53.348, 85.750],
  ["M7", 51.044, 71.750],
  ["M7", 51.044, 78.750],
  ["M7", 51.044, 85.750],
  ["M7", 48.740, 71.750],
  ["M7", 48.740, 78.750],
  ["M7", 48.740, 85.750],
  ["M7", 138.596, 71.750],
  ["M7", 138.596, 78.750],
  ["M7", 138.596, 85.750],
  ["M7", 136.292, 71.750],
  ["M7", 136.292, 78.750],
  ["M7", 136.292, 85.750],
  ["M7", 133.988, 71.750],
  ["M7", 133.988, 78.750],
  ["M7", 133.988, 85.750],
  ["M7", 131.684, 71.750],
  ["M7", 131.684, 78.750],
  ["M7", 131.684, 85.750],
  ["M7", 129.380, 71.750],
  ["M7", 129.380, 78.750],
  ["M7", 129.380, 85.750],
  ["M7", 127.076, 71.750],
  ["M7", 127.076, 78.750],
  ["M7", 127.076, 85.750],
  ["M7", 124.772, 71.750],
  ["M7", 124.772, 78.750],
  ["M7", 124.772, 85.750],
  ["M7", 214.628, 71.750],
  ["M7", 214.628, 78.750],
  ["M7", 214.628, 85.750],
  ["M7", 212.324, 71.750],
  ["M7", 212.324, 78.750],
  ["M7", 212.324, 85.750],
  ["M7", 210.020, 71.750],
  ["M7", 210.020, 78.750],
  ["M7", 210.020, 85.750],
  ["M7", 207.716, 71.750],
  ["M7", 207.716, 78.750],
  ["M7", 207.716, 85.750],
  ["M7", 205.412, 71.750],
  ["M7", 205.412, 78.750],
  ["M7", 205.412, 85.750],
  ["M7", 203.108, 71.750],
  ["M7", 203.108, 78.750],
  ["M7", 203.108, 85.750],
  ["M7", 200.804, 71.750],
  ["M7", 200.804, 78.750],
  ["M7", 200.804, 85.750],
  ["M7", 290.660, 71.750],
  ["M7", 290.660, 78.750],
  ["M7", 290.660, 85.750],
  ["M7", 288.356, 71.750],
  ["M7", 288.356, 78.750],
  ["M7", 288.356, 85.750],
  ["M7", 286.052, 71.750],
  ["M7", 286.052, 78.750],
  ["M7", 286.052, 85.750],
  ["M7", 283.748, 71.750],
  ["M7", 283.748, 78.750],
  ["M7", 283.748, 85.750],
  ["M7", 281.444, 71.750],
  ["M7", 281.444, 78.750],
  ["M7", 281.444, 85.750],
  ["M7", 279.140, 71.750],
  ["M7", 279.140, 78.750],
  ["M7", 279.140, 85.750],
  ["M7", 276.836, 71.750],
  ["M7", 276.836, 78.750],
  ["M7", 276.836, 85.750],
  ["M7", 25.700, 103.250],
  ["M7", 25.700, 110.250],
  ["M7", 25.700, 117.250],
  ["M7", 23.396, 103.250],
  ["M7", 23.396, 110.250],
  ["M7", 23.396, 117.250],
  ["M7", 21.092, 103.250],
  ["M7", 21.092, 110.250],
  ["M7", 21.092, 117.250],
  ["M7", 18.788, 103.250],
  ["M7", 18.788, 110.250],
  ["M7", 18.788, 117.250],
  ["M7", 16.484, 103.250],
  ["M7", 16.484, 110.250],
  ["M7", 16.484, 117.250],
  ["M7", 14.180, 103.250],
  ["M7", 14.180, 110.250],
  ["M7", 14.180, 117.250],
  ["M7", 11.876, 103.250],
  ["M7", 11.876, 110.250],
  ["M7", 11.876, 117.250],
  ["M7", 101.732, 103.250],
  ["M7", 101.732, 110.250],
  ["M7", 101.732, 117.250],
  ["M7", 99.428, 103.250],
  ["M7", 99.428, 110.250],
  ["M7", 99.428, 117.250],
  ["M7", 97.124, 103.250],
  ["M7", 97.124, 110.250],
  ["M7", 97.124, 117.250],
  ["M7", 94.820, 103.250],
  ["M7", 94.820, 110.250],
  ["M7", 94.820, 117.250],
  ["M7", 92.516, 103.250],
  ["M7", 92.516, 110.250],
  ["M7", 92.516, 117.250],
  ["M7", 90.212, 103.250],
  ["M7", 90.212, 110.250],
  ["M7", 90.212, 117.250],
  ["M7", 87.908, 103.250],
  ["M7", 87.908, 110.250],
  ["M7", 87.908, 117.250],
  ["M7", 177.764, 103.250],
  ["M7", 177.764, 110.250],
  ["M7", 177.764, 117.250],
  ["M7", 175.460, 103.250],
  ["M7", 175.460, 110.250],
  ["M7", 175.460, 117.250],
  ["M7", 173.156, 103.250],
  ["M7", 173.156, 110.250],
  ["M7", 173.156, 117.250],
  ["M7", 170.852, 103.250],
  ["M7", 170.852, 110.250],
  ["M7", 170.852, 117.250],
  ["M7", 168.548, 103.250],
  ["M7", 168.548, 110.250],
  ["M7", 168.548, 117.250],
  ["M7", 166.244, 103.250],
  ["M7", 166.244, 110.250],
  ["M7", 166.244, 117.250],
  ["M7", 163.940, 103.250],
  ["M7", 163.940, 110.250],
  ["M7", 163.940, 117.250],
  ["M7", 251.492, 103.250],
  ["M7", 251.492, 110.250],
  ["M7", 251.492, 117.250],
  ["M7", 249.188, 103.250],
  ["M7", 249.188, 110.250],
  ["M7", 249.188, 117.250],
  ["M7", 246.884, 103.250],
  ["M7", 246.884, 110.250],
  ["M7", 246.884, 117.250],
  ["M7", 244.580, 103.250],
  ["M7", 244.580, 110.250],
  ["M7", 244.580, 117.250],
  ["M7", 242.276, 103.250],
  ["M7", 242.276, 110.250],
  ["M7", 242.276, 117.250],
  ["M7", 239.972, 103.250],
  ["M7", 239.972, 110.250],
  ["M7", 239.972, 117.250],
  ["M7", 62.564, 134.750],
  ["M7", 62.564, 141.750],
  ["M7", 62.564, 148.750],
  ["M7", 60.260, 134.750],
  ["M7", 60.260, 141.750],
  ["M7", 60.260, 148.750],
  ["M7", 57.956, 134.750],
  ["M7", 57.956, 141.750],
  ["M7", 57.956, 148.750],
  ["M7", 55.652, 134.750],
  ["M7", 55.652, 141.750],
  ["M7", 55.652, 148.750],
  ["M7", 53.348, 134.750],
  ["M7", 53.348, 141.750],
  ["M7", 53.348, 148.750],
  ["M7", 51.044, 134.750],
  ["M7", 51.044, 141.750],
  ["M7", 51.044, 148.750],
  ["M7", 48.740, 134.750],
  ["M7", 48.740, 141.750],
  ["M7", 48.740, 148.750],
  ["M7", 138.596, 134.750],
  ["M7", 138.596, 141.750],
  ["M7", 138.596, 148.750],
  ["M7", 136.292, 134.750],
  ["M7", 136.292, 141.750],
  ["M7", 136.292, 148.750],
  ["M7", 133.988, 134.750],
  ["M7", 133.988, 141.750],
  ["M7", 133.988, 148.750],
  ["M7", 131.684, 134.750],
  ["M7", 131.684, 141.750],
  ["M7", 131.684, 148.750],
  ["M7", 129.380, 134.750],
  ["M7", 129.380, 141.750],
  ["M7", 129.380, 148.750],
  ["M7", 127.076, 134.750],
  ["M7", 127.076, 141.750],
  ["M7", 127.076, 148.750],
  ["M7", 124.772, 134.750],
  ["M7", 124.772, 141.750],
  ["M7", 124.772, 148.750],
  ["M7", 214.628, 134.750],
  ["M7", 214.628, 141.750],
  ["M7", 214.628, 148.750],
  ["M7", 212.324, 134.750],
  ["M7", 212.324, 141.750],
  ["M7", 212.324, 148.750],
  ["M7", 210.020, 134.750],
  ["M7", 210.020, 141.750],
  ["M7", 210.020, 148.750],
  ["M7", 207.716, 134.750],
  ["M7", 207.716, 141.750],
  ["M7", 207.716, 148.750],
  ["M7", 205.412, 134.750],
  ["M7", 205.412, 141.750],
  ["M7", 205.412, 148.750],
  ["M7", 203.108, 134.750],
  ["M7", 203.108, 141.750],
  ["M7", 203.108, 148.750],
  ["M7", 200.804, 134.750],
  ["M7", 200.804, 141.750],
  ["M7", 200.804, 148.750],
  ["M7", 290.660, 134.750],
  ["M7", 290.660, 141.750],
  ["M7", 290.660, 148.750],
  ["M7", 288.356, 134.750],
  ["M7", 288.356, 141.750],
  ["M7", 288.356, 148.750],
  ["M7", 286.052, 134.750],
  ["M7", 286.052, 141.750],
  ["M7", 286.052, 148.750],
  ["M7", 283.748, 134.750],
  ["M7", 283.748, 141.750],
  ["M7", 283.748, 148.750],
  ["M7", 281.444, 134.750],
  ["M7", 281.444, 141.750],
  ["M7", 281.444, 148.750],
  ["M7", 279.140, 134.750],
  ["M7", 279.140, 141.750],
  ["M7", 279.140, 148.750],
  ["M7", 276.836, 134.750],
  ["M7", 276.836, 141.750],
  ["M7", 276.836, 148.750],
  ["M7", 25.700, 166.250],
  ["M7", 25.700, 173.250],
  ["M7", 25.700, 180.250],
  ["M7", 23.396, 166.250],
  ["M7", 23.396, 173.250],
  ["M7", 23.396, 180.250],
  ["M7", 21.092, 166.250],
  ["M7", 21.092, 173.250],
  ["M7", 21.092, 180.250],
  ["M7", 18.788, 166.250],
  ["M7", 18.788, 173.250],
  ["M7", 18.788, 180.250],
  ["M7", 16.484, 166.250],
  ["M7", 16.484, 173.250],
  ["M7", 16.484, 180.250],
  ["M7", 14.180, 166.250],
  ["M7", 14.180, 173.250],
  ["M7", 14.180, 180.250],
  ["M7", 11.876, 166.250],
  ["M7", 11.876, 173.250],
  ["M7", 11.876, 180.250],
  ["M7", 101.732, 166.250],
  ["M7", 101.732, 173.250],
  ["M7", 101.732, 180.250],
  ["M7", 99.428, 166.250],
  ["M7", 99.428, 173.250],
  ["M7", 99.428, 180.250],
  ["M7", 97.124, 166.250],
  ["M7", 97.124, 173.250],
  ["M7", 97.124, 180.250],
  ["M7", 94.820, 166.250],
  ["M7", 94.820, 173.250],
  ["M7", 94.820, 180.250],
  ["M7", 92.516, 166.250],
  ["M7", 92.516, 173.250],
  ["M7", 92.516, 180.250],
  ["M7", 90.212, 166.250],
  ["M7", 90.212, 173.250],
  ["M7", 90.212, 180.250],
  ["M7", 87.908, 166.250],
  ["M7", 87.908, 173.250],
  ["M7", 87.908, 180.250],
  ["M7", 177.764, 166.250],
  ["M7", 177.764, 173.250],
  ["M7", 177.764, 180.250],
  ["M7", 175.460, 166.250],
  ["M7", 175.460, 173.250],
  ["M7", 175.460, 180.250],
  ["M7", 173.156, 166.250],
  ["M7", 173.156, 173.250],
  ["M7", 173.156, 180.250],
  ["M7", 170.852, 166.250],
  ["M7", 170.852, 173.250],
  ["M7", 170.852, 180.250],
  ["M7", 168.548, 166.250],
  ["M7", 168.548, 173.250],
  ["M7", 168.548, 180.250],
  ["M7", 166.244, 166.250],
  ["M7", 166.244, 173.250],
  ["M7", 166.244, 180.250],
  ["M7", 163.940, 166.250],
  ["M7", 163.940, 173.250],
  ["M7", 163.940, 180.250],
  ["M7", 251.492, 166.250],
  ["M7", 251.492, 173.250],
  ["M7", 251.492, 180.250],
  ["M7", 249.188, 166.250],
  ["M7", 249.188, 173.250],
  ["M7", 249.188, 180.250],
  ["M7", 246.884, 166.250],
  ["M7", 246.884, 173.250],
  ["M7", 246.884, 180.250],
  ["M7", 244.580, 166.250],
  ["M7", 244.580, 173.250],
  ["M7", 244.580, 180.250],
  ["M7", 242.276, 166.250],
  ["M7", 242.276, 173.250],
  ["M7", 242.276, 180.250],
  ["M7", 239.972, 166.250],
  ["M7", 239.972, 173.250],
  ["M7", 239.972, 180.250],
]
