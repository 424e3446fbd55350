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
# two. A chessboard of 8 by 5 bumps over the die, 37.8 um apart both ways, 20 a rail against the
# 22 that the plan's one bump a rail per 2,500 um2 allows, each over a 16 um pad that lands on
# every M7 strap of its rail under it, at three heights.
sources.VDD = [
  ["M7", 26.852, 11.900],
  ["M7", 26.852, 18.900],
  ["M7", 26.852, 25.900],
  ["M7", 24.548, 11.900],
  ["M7", 24.548, 18.900],
  ["M7", 24.548, 25.900],
  ["M7", 22.244, 11.900],
  ["M7", 22.244, 18.900],
  ["M7", 22.244, 25.900],
  ["M7", 19.940, 11.900],
  ["M7", 19.940, 18.900],
  ["M7", 19.940, 25.900],
  ["M7", 17.636, 11.900],
  ["M7", 17.636, 18.900],
  ["M7", 17.636, 25.900],
  ["M7", 15.332, 11.900],
  ["M7", 15.332, 18.900],
  ["M7", 15.332, 25.900],
  ["M7", 13.028, 11.900],
  ["M7", 13.028, 18.900],
  ["M7", 13.028, 25.900],
  ["M7", 100.580, 11.900],
  ["M7", 100.580, 18.900],
  ["M7", 100.580, 25.900],
  ["M7", 98.276, 11.900],
  ["M7", 98.276, 18.900],
  ["M7", 98.276, 25.900],
  ["M7", 95.972, 11.900],
  ["M7", 95.972, 18.900],
  ["M7", 95.972, 25.900],
  ["M7", 93.668, 11.900],
  ["M7", 93.668, 18.900],
  ["M7", 93.668, 25.900],
  ["M7", 91.364, 11.900],
  ["M7", 91.364, 18.900],
  ["M7", 91.364, 25.900],
  ["M7", 89.060, 11.900],
  ["M7", 89.060, 18.900],
  ["M7", 89.060, 25.900],
  ["M7", 86.756, 11.900],
  ["M7", 86.756, 18.900],
  ["M7", 86.756, 25.900],
  ["M7", 176.612, 11.900],
  ["M7", 176.612, 18.900],
  ["M7", 176.612, 25.900],
  ["M7", 174.308, 11.900],
  ["M7", 174.308, 18.900],
  ["M7", 174.308, 25.900],
  ["M7", 172.004, 11.900],
  ["M7", 172.004, 18.900],
  ["M7", 172.004, 25.900],
  ["M7", 169.700, 11.900],
  ["M7", 169.700, 18.900],
  ["M7", 169.700, 25.900],
  ["M7", 167.396, 11.900],
  ["M7", 167.396, 18.900],
  ["M7", 167.396, 25.900],
  ["M7", 165.092, 11.900],
  ["M7", 165.092, 18.900],
  ["M7", 165.092, 25.900],
  ["M7", 162.788, 11.900],
  ["M7", 162.788, 18.900],
  ["M7", 162.788, 25.900],
  ["M7", 252.644, 11.900],
  ["M7", 252.644, 18.900],
  ["M7", 252.644, 25.900],
  ["M7", 250.340, 11.900],
  ["M7", 250.340, 18.900],
  ["M7", 250.340, 25.900],
  ["M7", 248.036, 11.900],
  ["M7", 248.036, 18.900],
  ["M7", 248.036, 25.900],
  ["M7", 245.732, 11.900],
  ["M7", 245.732, 18.900],
  ["M7", 245.732, 25.900],
  ["M7", 243.428, 11.900],
  ["M7", 243.428, 18.900],
  ["M7", 243.428, 25.900],
  ["M7", 241.124, 11.900],
  ["M7", 241.124, 18.900],
  ["M7", 241.124, 25.900],
  ["M7", 238.820, 11.900],
  ["M7", 238.820, 18.900],
  ["M7", 238.820, 25.900],
  ["M7", 63.716, 49.700],
  ["M7", 63.716, 56.700],
  ["M7", 63.716, 63.700],
  ["M7", 61.412, 49.700],
  ["M7", 61.412, 56.700],
  ["M7", 61.412, 63.700],
  ["M7", 59.108, 49.700],
  ["M7", 59.108, 56.700],
  ["M7", 59.108, 63.700],
  ["M7", 56.804, 49.700],
  ["M7", 56.804, 56.700],
  ["M7", 56.804, 63.700],
  ["M7", 54.500, 49.700],
  ["M7", 54.500, 56.700],
  ["M7", 54.500, 63.700],
  ["M7", 52.196, 49.700],
  ["M7", 52.196, 56.700],
  ["M7", 52.196, 63.700],
  ["M7", 49.892, 49.700],
  ["M7", 49.892, 56.700],
  ["M7", 49.892, 63.700],
  ["M7", 139.748, 49.700],
  ["M7", 139.748, 56.700],
  ["M7", 139.748, 63.700],
  ["M7", 137.444, 49.700],
  ["M7", 137.444, 56.700],
  ["M7", 137.444, 63.700],
  ["M7", 135.140, 49.700],
  ["M7", 135.140, 56.700],
  ["M7", 135.140, 63.700],
  ["M7", 132.836, 49.700],
  ["M7", 132.836, 56.700],
  ["M7", 132.836, 63.700],
  ["M7", 130.532, 49.700],
  ["M7", 130.532, 56.700],
  ["M7", 130.532, 63.700],
  ["M7", 128.228, 49.700],
  ["M7", 128.228, 56.700],
  ["M7", 128.228, 63.700],
  ["M7", 125.924, 49.700],
  ["M7", 125.924, 56.700],
  ["M7", 125.924, 63.700],
  ["M7", 215.780, 49.700],
  ["M7", 215.780, 56.700],
  ["M7", 215.780, 63.700],
  ["M7", 213.476, 49.700],
  ["M7", 213.476, 56.700],
  ["M7", 213.476, 63.700],
  ["M7", 211.172, 49.700],
  ["M7", 211.172, 56.700],
  ["M7", 211.172, 63.700],
  ["M7", 208.868, 49.700],
  ["M7", 208.868, 56.700],
  ["M7", 208.868, 63.700],
  ["M7", 206.564, 49.700],
  ["M7", 206.564, 56.700],
  ["M7", 206.564, 63.700],
  ["M7", 204.260, 49.700],
  ["M7", 204.260, 56.700],
  ["M7", 204.260, 63.700],
  ["M7", 201.956, 49.700],
  ["M7", 201.956, 56.700],
  ["M7", 201.956, 63.700],
  ["M7", 289.508, 49.700],
  ["M7", 289.508, 56.700],
  ["M7", 289.508, 63.700],
  ["M7", 287.204, 49.700],
  ["M7", 287.204, 56.700],
  ["M7", 287.204, 63.700],
  ["M7", 284.900, 49.700],
  ["M7", 284.900, 56.700],
  ["M7", 284.900, 63.700],
  ["M7", 282.596, 49.700],
  ["M7", 282.596, 56.700],
  ["M7", 282.596, 63.700],
  ["M7", 280.292, 49.700],
  ["M7", 280.292, 56.700],
  ["M7", 280.292, 63.700],
  ["M7", 277.988, 49.700],
  ["M7", 277.988, 56.700],
  ["M7", 277.988, 63.700],
  ["M7", 275.684, 49.700],
  ["M7", 275.684, 56.700],
  ["M7", 275.684, 63.700],
  ["M7", 26.852, 87.500],
  ["M7", 26.852, 94.500],
  ["M7", 26.852, 101.500],
  ["M7", 24.548, 87.500],
  ["M7", 24.548, 94.500],
  ["M7", 24.548, 101.500],
  ["M7", 22.244, 87.500],
  ["M7", 22.244, 94.500],
  ["M7", 22.244, 101.500],
  ["M7", 19.940, 87.500],
  ["M7", 19.940, 94.500],
  ["M7", 19.940, 101.500],
  ["M7", 17.636, 87.500],
  ["M7", 17.636, 94.500],
  ["M7", 17.636, 101.500],
  ["M7", 15.332, 87.500],
  ["M7", 15.332, 94.500],
  ["M7", 15.332, 101.500],
  ["M7", 13.028, 87.500],
  ["M7", 13.028, 94.500],
  ["M7", 13.028, 101.500],
  ["M7", 100.580, 87.500],
  ["M7", 100.580, 94.500],
  ["M7", 100.580, 101.500],
  ["M7", 98.276, 87.500],
  ["M7", 98.276, 94.500],
  ["M7", 98.276, 101.500],
  ["M7", 95.972, 87.500],
  ["M7", 95.972, 94.500],
  ["M7", 95.972, 101.500],
  ["M7", 93.668, 87.500],
  ["M7", 93.668, 94.500],
  ["M7", 93.668, 101.500],
  ["M7", 91.364, 87.500],
  ["M7", 91.364, 94.500],
  ["M7", 91.364, 101.500],
  ["M7", 89.060, 87.500],
  ["M7", 89.060, 94.500],
  ["M7", 89.060, 101.500],
  ["M7", 86.756, 87.500],
  ["M7", 86.756, 94.500],
  ["M7", 86.756, 101.500],
  ["M7", 176.612, 87.500],
  ["M7", 176.612, 94.500],
  ["M7", 176.612, 101.500],
  ["M7", 174.308, 87.500],
  ["M7", 174.308, 94.500],
  ["M7", 174.308, 101.500],
  ["M7", 172.004, 87.500],
  ["M7", 172.004, 94.500],
  ["M7", 172.004, 101.500],
  ["M7", 169.700, 87.500],
  ["M7", 169.700, 94.500],
  ["M7", 169.700, 101.500],
  ["M7", 167.396, 87.500],
  ["M7", 167.396, 94.500],
  ["M7", 167.396, 101.500],
  ["M7", 165.092, 87.500],
  ["M7", 165.092, 94.500],
  ["M7", 165.092, 101.500],
  ["M7", 162.788, 87.500],
  ["M7", 162.788, 94.500],
  ["M7", 162.788, 101.500],
  ["M7", 252.644, 87.500],
  ["M7", 252.644, 94.500],
  ["M7", 252.644, 101.500],
  ["M7", 250.340, 87.500],
  ["M7", 250.340, 94.500],
  ["M7", 250.340, 101.500],
  ["M7", 248.036, 87.500],
  ["M7", 248.036, 94.500],
  ["M7", 248.036, 101.500],
  ["M7", 245.732, 87.500],
  ["M7", 245.732, 94.500],
  ["M7", 245.732, 101.500],
  ["M7", 243.428, 87.500],
  ["M7", 243.428, 94.500],
  ["M7", 243.428, 101.500],
  ["M7", 241.124, 87.500],
  ["M7", 241.124, 94.500],
  ["M7", 241.124, 101.500],
  ["M7", 238.820, 87.500],
  ["M7", 238.820, 94.500],
  ["M7", 238.820, 101.500],
  ["M7", 63.716, 125.300],
  ["M7", 63.716, 132.300],
  ["M7", 63.716, 139.300],
  ["M7", 61.412, 125.300],
  ["M7", 61.412, 132.300],
  ["M7", 61.412, 139.300],
  ["M7", 59.108, 125.300],
  ["M7", 59.108, 132.300],
  ["M7", 59.108, 139.300],
  ["M7", 56.804, 125.300],
  ["M7", 56.804, 132.300],
  ["M7", 56.804, 139.300],
  ["M7", 54.500, 125.300],
  ["M7", 54.500, 132.300],
  ["M7", 54.500, 139.300],
  ["M7", 52.196, 125.300],
  ["M7", 52.196, 132.300],
  ["M7", 52.196, 139.300],
  ["M7", 49.892, 125.300],
  ["M7", 49.892, 132.300],
  ["M7", 49.892, 139.300],
  ["M7", 139.748, 125.300],
  ["M7", 139.748, 132.300],
  ["M7", 139.748, 139.300],
  ["M7", 137.444, 125.300],
  ["M7", 137.444, 132.300],
  ["M7", 137.444, 139.300],
  ["M7", 135.140, 125.300],
  ["M7", 135.140, 132.300],
  ["M7", 135.140, 139.300],
  ["M7", 132.836, 125.300],
  ["M7", 132.836, 132.300],
  ["M7", 132.836, 139.300],
  ["M7", 130.532, 125.300],
  ["M7", 130.532, 132.300],
  ["M7", 130.532, 139.300],
  ["M7", 128.228, 125.300],
  ["M7", 128.228, 132.300],
  ["M7", 128.228, 139.300],
  ["M7", 125.924, 125.300],
  ["M7", 125.924, 132.300],
  ["M7", 125.924, 139.300],
  ["M7", 215.780, 125.300],
  ["M7", 215.780, 132.300],
  ["M7", 215.780, 139.300],
  ["M7", 213.476, 125.300],
  ["M7", 213.476, 132.300],
  ["M7", 213.476, 139.300],
  ["M7", 211.172, 125.300],
  ["M7", 211.172, 132.300],
  ["M7", 211.172, 139.300],
  ["M7", 208.868, 125.300],
  ["M7", 208.868, 132.300],
  ["M7", 208.868, 139.300],
  ["M7", 206.564, 125.300],
  ["M7", 206.564, 132.300],
  ["M7", 206.564, 139.300],
  ["M7", 204.260, 125.300],
  ["M7", 204.260, 132.300],
  ["M7", 204.260, 139.300],
  ["M7", 201.956, 125.300],
  ["M7", 201.956, 132.300],
  ["M7", 201.956, 139.300],
  ["M7", 289.508, 125.300],
  ["M7", 289.508, 132.300],
  ["M7", 289.508, 139.300],
  ["M7", 287.204, 125.300],
  ["M7", 287.204, 132.300],
  ["M7", 287.204, 139.300],
  ["M7", 284.900, 125.300],
  ["M7", 284.900, 132.300],
  ["M7", 284.900, 139.300],
  ["M7", 282.596, 125.300],
  ["M7", 282.596, 132.300],
  ["M7", 282.596, 139.300],
  ["M7", 280.292, 125.300],
  ["M7", 280.292, 132.300],
  ["M7", 280.292, 139.300],
  ["M7", 277.988, 125.300],
  ["M7", 277.988, 132.300],
  ["M7", 277.988, 139.300],
  ["M7", 275.684, 125.300],
  ["M7", 275.684, 132.300],
  ["M7", 275.684, 139.300],
  ["M7", 26.852, 163.100],
  ["M7", 26.852, 170.100],
  ["M7", 26.852, 177.100],
  ["M7", 24.548, 163.100],
  ["M7", 24.548, 170.100],
  ["M7", 24.548, 177.100],
  ["M7", 22.244, 163.100],
  ["M7", 22.244, 170.100],
  ["M7", 22.244, 177.100],
  ["M7", 19.940, 163.100],
  ["M7", 19.940, 170.100],
  ["M7", 19.940, 177.100],
  ["M7", 17.636, 163.100],
  ["M7", 17.636, 170.100],
  ["M7", 17.636, 177.100],
  ["M7", 15.332, 163.100],
  ["M7", 15.332, 170.100],
  ["M7", 15.332, 177.100],
  ["M7", 13.028, 163.100],
  ["M7", 13.028, 170.100],
  ["M7", 13.028, 177.100],
  ["M7", 100.580, 163.100],
  ["M7", 100.580, 170.100],
  ["M7", 100.580, 177.100],
  ["M7", 98.276, 163.100],
  ["M7", 98.276, 170.100],
  ["M7", 98.276, 177.100],
  ["M7", 95.972, 163.100],
  ["M7", 95.972, 170.100],
  ["M7", 95.972, 177.100],
  ["M7", 93.668, 163.100],
  ["M7", 93.668, 170.100],
  ["M7", 93.668, 177.100],
  ["M7", 91.364, 163.100],
  ["M7", 91.364, 170.100],
  ["M7", 91.364, 177.100],
  ["M7", 89.060, 163.100],
  ["M7", 89.060, 170.100],
  ["M7", 89.060, 177.100],
  ["M7", 86.756, 163.100],
  ["M7", 86.756, 170.100],
  ["M7", 86.756, 177.100],
  ["M7", 176.612, 163.100],
  ["M7", 176.612, 170.100],
  ["M7", 176.612, 177.100],
  ["M7", 174.308, 163.100],
  ["M7", 174.308, 170.100],
  ["M7", 174.308, 177.100],
  ["M7", 172.004, 163.100],
  ["M7", 172.004, 170.100],
  ["M7", 172.004, 177.100],
  ["M7", 169.700, 163.100],
  ["M7", 169.700, 170.100],
  ["M7", 169.700, 177.100],
  ["M7", 167.396, 163.100],
  ["M7", 167.396, 170.100],
  ["M7", 167.396, 177.100],
  ["M7", 165.092, 163.100],
  ["M7", 165.092, 170.100],
  ["M7", 165.092, 177.100],
  ["M7", 162.788, 163.100],
  ["M7", 162.788, 170.100],
  ["M7", 162.788, 177.100],
  ["M7", 252.644, 163.100],
  ["M7", 252.644, 170.100],
  ["M7", 252.644, 177.100],
  ["M7", 250.340, 163.100],
  ["M7", 250.340, 170.100],
  ["M7", 250.340, 177.100],
  ["M7", 248.036, 163.100],
  ["M7", 248.036, 170.100],
  ["M7", 248.036, 177.100],
  ["M7", 245.732, 163.100],
  ["M7", 245.732, 170.100],
  ["M7", 245.732, 177.100],
  ["M7", 243.428, 163.100],
  ["M7", 243.428, 170.100],
  ["M7", 243.428, 177.100],
  ["M7", 241.124, 163.100],
  ["M7", 241.124, 170.100],
  ["M7", 241.124, 177.100],
  ["M7", 238.820, 163.100],
  ["M7", 238.820, 170.100],
  ["M7", 238.820, 177.100],
]
sources.VSS = [
  ["M7", 62.564, 11.900],
  ["M7", 62.564, 18.900],
  ["M7", 62.564, 25.900],
  ["M7", 60.260, 11.900],
  ["M7", 60.260, 18.900],
  ["M7", 60.260, 25.900],
  ["M7", 57.956, 11.900],
  ["M7", 57.956, 18.900],
  ["M7", 57.956, 25.900],
  ["M7", 55.652, 11.900],
  ["M7", 55.652, 18.900],
  ["M7", 55.652, 25.900],
  ["M7", 53.348, 11.900],
  ["M7", 53.348, 18.900],
  ["M7", 53.348, 25.900],
  ["M7", 51.044, 11.900],
  ["M7", 51.044, 18.900],
  ["M7", 51.044, 25.900],
  ["M7", 48.740, 11.900],
  ["M7", 48.740, 18.900],
  ["M7", 48.740, 25.900],
  ["M7", 138.596, 11.900],
  ["M7", 138.596, 18.900],
  ["M7", 138.596, 25.900],
  ["M7", 136.292, 11.900],
  ["M7", 136.292, 18.900],
  ["M7", 136.292, 25.900],
  ["M7", 133.988, 11.900],
  ["M7", 133.988, 18.900],
  ["M7", 133.988, 25.900],
  ["M7", 131.684, 11.900],
  ["M7", 131.684, 18.900],
  ["M7", 131.684, 25.900],
  ["M7", 129.380, 11.900],
  ["M7", 129.380, 18.900],
  ["M7", 129.380, 25.900],
  ["M7", 127.076, 11.900],
  ["M7", 127.076, 18.900],
  ["M7", 127.076, 25.900],
  ["M7", 124.772, 11.900],
  ["M7", 124.772, 18.900],
  ["M7", 124.772, 25.900],
  ["M7", 214.628, 11.900],
  ["M7", 214.628, 18.900],
  ["M7", 214.628, 25.900],
  ["M7", 212.324, 11.900],
  ["M7", 212.324, 18.900],
  ["M7", 212.324, 25.900],
  ["M7", 210.020, 11.900],
  ["M7", 210.020, 18.900],
  ["M7", 210.020, 25.900],
  ["M7", 207.716, 11.900],
  ["M7", 207.716, 18.900],
  ["M7", 207.716, 25.900],
  ["M7", 205.412, 11.900],
  ["M7", 205.412, 18.900],
  ["M7", 205.412, 25.900],
  ["M7", 203.108, 11.900],
  ["M7", 203.108, 18.900],
  ["M7", 203.108, 25.900],
  ["M7", 200.804, 11.900],
  ["M7", 200.804, 18.900],
  ["M7", 200.804, 25.900],
  ["M7", 290.660, 11.900],
  ["M7", 290.660, 18.900],
  ["M7", 290.660, 25.900],
  ["M7", 288.356, 11.900],
  ["M7", 288.356, 18.900],
  ["M7", 288.356, 25.900],
  ["M7", 286.052, 11.900],
  ["M7", 286.052, 18.900],
  ["M7", 286.052, 25.900],
  ["M7", 283.748, 11.900],
  ["M7", 283.748, 18.900],
  ["M7", 283.748, 25.900],
  ["M7", 281.444, 11.900],
  ["M7", 281.444, 18.900],
  ["M7", 281.444, 25.900],
  ["M7", 279.140, 11.900],
  ["M7", 279.140, 18.900],
  ["M7", 279.140, 25.900],
  ["M7", 276.836, 11.900],
  ["M7", 276.836, 18.900],
  ["M7", 276.836, 25.900],
  ["M7", 25.700, 49.700],
  ["M7", 25.700, 56.700],
  ["M7", 25.700, 63.700],
  ["M7", 23.396, 49.700],
  ["M7", 23.396, 56.700],
  ["M7", 23.396, 63.700],
  ["M7", 21.092, 49.700],
  ["M7", 21.092, 56.700],
  ["M7", 21.092, 63.700],
  ["M7", 18.788, 49.700],
  ["M7", 18.788, 56.700],
  ["M7", 18.788, 63.700],
  ["M7", 16.484, 49.700],
  ["M7", 16.484, 56.700],
  ["M7", 16.484, 63.700],
  ["M7", 14.180, 49.700],
  ["M7", 14.180, 56.700],
  ["M7", 14.180, 63.700],
  ["M7", 11.876, 49.700],
  ["M7", 11.876, 56.700],
  ["M7", 11.876, 63.700],
  ["M7", 101.732, 49.700],
  ["M7", 101.732, 56.700],
  ["M7", 101.732, 63.700],
  ["M7", 99.428, 49.700],
  ["M7", 99.428, 56.700],
  ["M7", 99.428, 63.700],
  ["M7", 97.124, 49.700],
  ["M7", 97.124, 56.700],
  ["M7", 97.124, 63.700],
  ["M7", 94.820, 49.700],
  ["M7", 94.820, 56.700],
  ["M7", 94.820, 63.700],
  ["M7", 92.516, 49.700],
  ["M7", 92.516, 56.700],
  ["M7", 92.516, 63.700],
  ["M7", 90.212, 49.700],
  ["M7", 90.212, 56.700],
  ["M7", 90.212, 63.700],
  ["M7", 87.908, 49.700],
  ["M7", 87.908, 56.700],
  ["M7", 87.908, 63.700],
  ["M7", 177.764, 49.700],
  ["M7", 177.764, 56.700],
  ["M7", 177.764, 63.700],
  ["M7", 175.460, 49.700],
  ["M7", 175.460, 56.700],
  ["M7", 175.460, 63.700],
  ["M7", 173.156, 49.700],
  ["M7", 173.156, 56.700],
  ["M7", 173.156, 63.700],
  ["M7", 170.852, 49.700],
  ["M7", 170.852, 56.700],
  ["M7", 170.852, 63.700],
  ["M7", 168.548, 49.700],
  ["M7", 168.548, 56.700],
  ["M7", 168.548, 63.700],
  ["M7", 166.244, 49.700],
  ["M7", 166.244, 56.700],
  ["M7", 166.244, 63.700],
  ["M7", 163.940, 49.700],
  ["M7", 163.940, 56.700],
  ["M7", 163.940, 63.700],
  ["M7", 251.492, 49.700],
  ["M7", 251.492, 56.700],
  ["M7", 251.492, 63.700],
  ["M7", 249.188, 49.700],
  ["M7", 249.188, 56.700],
  ["M7", 249.188, 63.700],
  ["M7", 246.884, 49.700],
  ["M7", 246.884, 56.700],
  ["M7", 246.884, 63.700],
  ["M7", 244.580, 49.700],
  ["M7", 244.580, 56.700],
  ["M7", 244.580, 63.700],
  ["M7", 242.276, 49.700],
  ["M7", 242.276, 56.700],
  ["M7", 242.276, 63.700],
  ["M7", 239.972, 49.700],
  ["M7", 239.972, 56.700],
  ["M7", 239.972, 63.700],
  ["M7", 62.564, 87.500],
  ["M7", 62.564, 94.500],
  ["M7", 62.564, 101.500],
  ["M7", 60.260, 87.500],
  ["M7", 60.260, 94.500],
  ["M7", 60.260, 101.500],
  ["M7", 57.956, 87.500],
  ["M7", 57.956, 94.500],
  ["M7", 57.956, 101.500],
  ["M7", 55.652, 87.500],
  ["M7", 55.652, 94.500],
  ["M7", 55.652, 101.500],
  ["M7", 53.348, 87.500],
  ["M7", 53.348, 94.500],
  ["M7", 53.348, 101.500],
  ["M7", 51.044, 87.500],
  ["M7", 51.044, 94.500],
  ["M7", 51.044, 101.500],
  ["M7", 48.740, 87.500],
  ["M7", 48.740, 94.500],
  ["M7", 48.740, 101.500],
  ["M7", 138.596, 87.500],
  ["M7", 138.596, 94.500],
  ["M7", 138.596, 101.500],
  ["M7", 136.292, 87.500],
  ["M7", 136.292, 94.500],
  ["M7", 136.292, 101.500],
  ["M7", 133.988, 87.500],
  ["M7", 133.988, 94.500],
  ["M7", 133.988, 101.500],
  ["M7", 131.684, 87.500],
  ["M7", 131.684, 94.500],
  ["M7", 131.684, 101.500],
  ["M7", 129.380, 87.500],
  ["M7", 129.380, 94.500],
  ["M7", 129.380, 101.500],
  ["M7", 127.076, 87.500],
  ["M7", 127.076, 94.500],
  ["M7", 127.076, 101.500],
  ["M7", 124.772, 87.500],
  ["M7", 124.772, 94.500],
  ["M7", 124.772, 101.500],
  ["M7", 214.628, 87.500],
  ["M7", 214.628, 94.500],
  ["M7", 214.628, 101.500],
  ["M7", 212.324, 87.500],
  ["M7", 212.324, 94.500],
  ["M7", 212.324, 101.500],
  ["M7", 210.020, 87.500],
  ["M7", 210.020, 94.500],
  ["M7", 210.020, 101.500],
  ["M7", 207.716, 87.500],
  ["M7", 207.716, 94.500],
  ["M7", 207.716, 101.500],
  ["M7", 205.412, 87.500],
  ["M7", 205.412, 94.500],
  ["M7", 205.412, 101.500],
  ["M7", 203.108, 87.500],
  ["M7", 203.108, 94.500],
  ["M7", 203.108, 101.500],
  ["M7", 200.804, 87.500],
  ["M7", 200.804, 94.500],
  ["M7", 200.804, 101.500],
  ["M7", 290.660, 87.500],
  ["M7", 290.660, 94.500],
  ["M7", 290.660, 101.500],
  ["M7", 288.356, 87.500],
  ["M7", 288.356, 94.500],
  ["M7", 288.356, 101.500],
  ["M7", 286.052, 87.500],
  ["M7", 286.052, 94.500],
  ["M7", 286.052, 101.500],
  ["M7", 283.748, 87.500],
  ["M7", 283.748, 94.500],
  ["M7", 283.748, 101.500],
  ["M7", 281.444, 87.500],
  ["M7", 281.444, 94.500],
  ["M7", 281.444, 101.500],
  ["M7", 279.140, 87.500],
  ["M7", 279.140, 94.500],
  ["M7", 279.140, 101.500],
  ["M7", 276.836, 87.500],
  ["M7", 276.836, 94.500],
  ["M7", 276.836, 101.500],
  ["M7", 25.700, 125.300],
  ["M7", 25.700, 132.300],
  ["M7", 25.700, 139.300],
  ["M7", 23.396, 125.300],
  ["M7", 23.396, 132.300],
  ["M7", 23.396, 139.300],
  ["M7", 21.092, 125.300],
  ["M7", 21.092, 132.300],
  ["M7", 21.092, 139.300],
  ["M7", 18.788, 125.300],
  ["M7", 18.788, 132.300],
  ["M7", 18.788, 139.300],
  ["M7", 16.484, 125.300],
  ["M7", 16.484, 132.300],
  ["M7", 16.484, 139.300],
  ["M7", 14.180, 125.300],
  ["M7", 14.180, 132.300],
  ["M7", 14.180, 139.300],
  ["M7", 11.876, 125.300],
  ["M7", 11.876, 132.300],
  ["M7", 11.876, 139.300],
  ["M7", 101.732, 125.300],
  ["M7", 101.732, 132.300],
  ["M7", 101.732, 139.300],
  ["M7", 99.428, 125.300],
  ["M7", 99.428, 132.300],
  ["M7", 99.428, 139.300],
  ["M7", 97.124, 125.300],
  ["M7", 97.124, 132.300],
  ["M7", 97.124, 139.300],
  ["M7", 94.820, 125.300],
  ["M7", 94.820, 132.300],
  ["M7", 94.820, 139.300],
  ["M7", 92.516, 125.300],
  ["M7", 92.516, 132.300],
  ["M7", 92.516, 139.300],
  ["M7", 90.212, 125.300],
  ["M7", 90.212, 132.300],
  ["M7", 90.212, 139.300],
  ["M7", 87.908, 125.300],
  ["M7", 87.908, 132.300],
  ["M7", 87.908, 139.300],
  ["M7", 177.764, 125.300],
  ["M7", 177.764, 132.300],
  ["M7", 177.764, 139.300],
  ["M7", 175.460, 125.300],
  ["M7", 175.460, 132.300],
  ["M7", 175.460, 139.300],
  ["M7", 173.156, 125.300],
  ["M7", 173.156, 132.300],
  ["M7", 173.156, 139.300],
  ["M7", 170.852, 125.300],
  ["M7", 170.852, 132.300],
  ["M7", 170.852, 139.300],
  ["M7", 168.548, 125.300],
  ["M7", 168.548, 132.300],
  ["M7", 168.548, 139.300],
  ["M7", 166.244, 125.300],
  ["M7", 166.244, 132.300],
  ["M7", 166.244, 139.300],
  ["M7", 163.940, 125.300],
  ["M7", 163.940, 132.300],
  ["M7", 163.940, 139.300],
  ["M7", 251.492, 125.300],
  ["M7", 251.492, 132.300],
  ["M7", 251.492, 139.300],
  ["M7", 249.188, 125.300],
  ["M7", 249.188, 132.300],
  ["M7", 249.188, 139.300],
  ["M7", 246.884, 125.300],
  ["M7", 246.884, 132.300],
  ["M7", 246.884, 139.300],
  ["M7", 244.580, 125.300],
  ["M7", 244.580, 132.300],
  ["M7", 244.580, 139.300],
  ["M7", 242.276, 125.300],
  ["M7", 242.276, 132.300],
  ["M7", 242.276, 139.300],
  ["M7", 239.972, 125.300],
  ["M7", 239.972, 132.300],
  ["M7", 239.972, 139.300],
  ["M7", 62.564, 163.100],
  ["M7", 62.564, 170.100],
  ["M7", 62.564, 177.100],
  ["M7", 60.260, 163.100],
  ["M7", 60.260, 170.100],
  ["M7", 60.260, 177.100],
  ["M7", 57.956, 163.100],
  ["M7", 57.956, 170.100],
  ["M7", 57.956, 177.100],
  ["M7", 55.652, 163.100],
  ["M7", 55.652, 170.100],
  ["M7", 55.652, 177.100],
  ["M7", 53.348, 163.100],
  ["M7", 53.348, 170.100],
  ["M7", 53.348, 177.100],
  ["M7", 51.044, 163.100],
  ["M7", 51.044, 170.100],
  ["M7", 51.044, 177.100],
  ["M7", 48.740, 163.100],
  ["M7", 48.740, 170.100],
  ["M7", 48.740, 177.100],
  ["M7", 138.596, 163.100],
  ["M7", 138.596, 170.100],
  ["M7", 138.596, 177.100],
  ["M7", 136.292, 163.100],
  ["M7", 136.292, 170.100],
  ["M7", 136.292, 177.100],
  ["M7", 133.988, 163.100],
  ["M7", 133.988, 170.100],
  ["M7", 133.988, 177.100],
  ["M7", 131.684, 163.100],
  ["M7", 131.684, 170.100],
  ["M7", 131.684, 177.100],
  ["M7", 129.380, 163.100],
  ["M7", 129.380, 170.100],
  ["M7", 129.380, 177.100],
  ["M7", 127.076, 163.100],
  ["M7", 127.076, 170.100],
  ["M7", 127.076, 177.100],
  ["M7", 124.772, 163.100],
  ["M7", 124.772, 170.100],
  ["M7", 124.772, 177.100],
  ["M7", 214.628, 163.100],
  ["M7", 214.628, 170.100],
  ["M7", 214.628, 177.100],
  ["M7", 212.324, 163.100],
  ["M7", 212.324, 170.100],
  ["M7", 212.324, 177.100],
  ["M7", 210.020, 163.100],
  ["M7", 210.020, 170.100],
  ["M7", 210.020, 177.100],
  ["M7", 207.716, 163.100],
  ["M7", 207.716, 170.100],
  ["M7", 207.716, 177.100],
  ["M7", 205.412, 163.100],
  ["M7", 205.412, 170.100],
  ["M7", 205.412, 177.100],
  ["M7", 203.108, 163.100],
  ["M7", 203.108, 170.100],
  ["M7", 203.108, 177.100],
  ["M7", 200.804, 163.100],
  ["M7", 200.804, 170.100],
  ["M7", 200.804, 177.100],
  ["M7", 290.660, 163.100],
  ["M7", 290.660, 170.100],
  ["M7", 290.660, 177.100],
  ["M7", 288.356, 163.100],
  ["M7", 288.356, 170.100],
  ["M7", 288.356, 177.100],
  ["M7", 286.052, 163.100],
  ["M7", 286.052, 170.100],
  ["M7", 286.052, 177.100],
  ["M7", 283.748, 163.100],
  ["M7", 283.748, 170.100],
  ["M7", 283.748, 177.100],
  ["M7", 281.444, 163.100],
  ["M7", 281.444, 170.100],
  ["M7", 281.444, 177.100],
  ["M7", 279.140, 163.100],
  ["M7", 279.140, 170.100],
  ["M7", 279.140, 177.100],
  ["M7", 276.836, 163.100],
  ["M7", 276.836, 170.100],
  ["M7", 276.836, 177.100],
]

