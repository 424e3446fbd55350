include = "signoff/santolina_svr.limits.toml"
design = "design.json"

[files]
synth = "build/santolina_svr/synth.v"
def = "build/santolina_svr/final.def"
gds = "build/santolina_svr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PLATFORM

# The flow cuts the kit's technology LEF down to seven routing layers. This list replaces the kit's, so the cell
# LEFs of every threshold flavour stand here too.
[platform]
lef = [
    "build/santolina_svr/platform/tech.lef",
    "build/santolina_svr/platform/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/santolina_svr/platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/santolina_svr/platform/asap7sc7p5t_28_SL_1x_220121a.lef",
    "build/santolina_svr/platform/fakeram7_256x32.lef",
]

[[macro]]
name = "fakeram7_256x32"

# CROSSINGS

# Handshake levels. The patterns are placeholders until the first synthesis gives the register names.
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
# Bump feed points, as flow/pdn.tcl writes them for the frozen outline
# (build/santolina_svr/power_sources.toml): bumps 50 um apart per rail, VSS half a pitch off
# VDD, each over a 16 um pad that lands on every M7 strap of its rail under it, at three heights.
sources.VDD = [
  ["M7", 22.244, 7.660],
  ["M7", 22.244, 14.660],
  ["M7", 22.244, 21.660],
  ["M7", 19.940, 7.660],
  ["M7", 19.940, 14.660],
  ["M7", 19.940, 21.660],
  ["M7", 17.636, 7.660],
  ["M7", 17.636, 14.660],
  ["M7", 17.636, 21.660],
  ["M7", 15.332, 7.660],
  ["M7", 15.332, 14.660],
  ["M7", 15.332, 21.660],
  ["M7", 13.028, 7.660],
  ["M7", 13.028, 14.660],
  ["M7", 13.028, 21.660],
  ["M7", 10.724, 7.660],
  ["M7", 10.724, 14.660],
  ["M7", 10.724, 21.660],
  ["M7", 8.420, 7.660],
  ["M7", 8.420, 14.660],
  ["M7", 8.420, 21.660],
  ["M7", 70.628, 7.660],
  ["M7", 70.628, 14.660],
  ["M7", 70.628, 21.660],
  ["M7", 68.324, 7.660],
  ["M7", 68.324, 14.660],
  ["M7", 68.324, 21.660],
  ["M7", 66.020, 7.660],
  ["M7", 66.020, 14.660],
  ["M7", 66.020, 21.660],
  ["M7", 63.716, 7.660],
  ["M7", 63.716, 14.660],
  ["M7", 63.716, 21.660],
  ["M7", 61.412, 7.660],
  ["M7", 61.412, 14.660],
  ["M7", 61.412, 21.660],
  ["M7", 59.108, 7.660],
  ["M7", 59.108, 14.660],
  ["M7", 59.108, 21.660],
  ["M7", 56.804, 7.660],
  ["M7", 56.804, 14.660],
  ["M7", 56.804, 21.660],
  ["M7", 121.316, 7.660],
  ["M7", 121.316, 14.660],
  ["M7", 121.316, 21.660],
  ["M7", 119.012, 7.660],
  ["M7", 119.012, 14.660],
  ["M7", 119.012, 21.660],
  ["M7", 116.708, 7.660],
  ["M7", 116.708, 14.660],
  ["M7", 116.708, 21.660],
  ["M7", 114.404, 7.660],
  ["M7", 114.404, 14.660],
  ["M7", 114.404, 21.660],
  ["M7", 112.100, 7.660],
  ["M7", 112.100, 14.660],
  ["M7", 112.100, 21.660],
  ["M7", 109.796, 7.660],
  ["M7", 109.796, 14.660],
  ["M7", 109.796, 21.660],
  ["M7", 107.492, 7.660],
  ["M7", 107.492, 14.660],
  ["M7", 107.492, 21.660],
  ["M7", 172.004, 7.660],
  ["M7", 172.004, 14.660],
  ["M7", 172.004, 21.660],
  ["M7", 169.700, 7.660],
  ["M7", 169.700, 14.660],
  ["M7", 169.700, 21.660],
  ["M7", 167.396, 7.660],
  ["M7", 167.396, 14.660],
  ["M7", 167.396, 21.660],
  ["M7", 165.092, 7.660],
  ["M7", 165.092, 14.660],
  ["M7", 165.092, 21.660],
  ["M7", 162.788, 7.660],
  ["M7", 162.788, 14.660],
  ["M7", 162.788, 21.660],
  ["M7", 160.484, 7.660],
  ["M7", 160.484, 14.660],
  ["M7", 160.484, 21.660],
  ["M7", 158.180, 7.660],
  ["M7", 158.180, 14.660],
  ["M7", 158.180, 21.660],
  ["M7", 220.388, 7.660],
  ["M7", 220.388, 14.660],
  ["M7", 220.388, 21.660],
  ["M7", 218.084, 7.660],
  ["M7", 218.084, 14.660],
  ["M7", 218.084, 21.660],
  ["M7", 215.780, 7.660],
  ["M7", 215.780, 14.660],
  ["M7", 215.780, 21.660],
  ["M7", 213.476, 7.660],
  ["M7", 213.476, 14.660],
  ["M7", 213.476, 21.660],
  ["M7", 211.172, 7.660],
  ["M7", 211.172, 14.660],
  ["M7", 211.172, 21.660],
  ["M7", 208.868, 7.660],
  ["M7", 208.868, 14.660],
  ["M7", 208.868, 21.660],
  ["M7", 22.244, 57.660],
  ["M7", 22.244, 64.660],
  ["M7", 22.244, 71.660],
  ["M7", 19.940, 57.660],
  ["M7", 19.940, 64.660],
  ["M7", 19.940, 71.660],
  ["M7", 17.636, 57.660],
  ["M7", 17.636, 64.660],
  ["M7", 17.636, 71.660],
  ["M7", 15.332, 57.660],
  ["M7", 15.332, 64.660],
  ["M7", 15.332, 71.660],
  ["M7", 13.028, 57.660],
  ["M7", 13.028, 64.660],
  ["M7", 13.028, 71.660],
  ["M7", 10.724, 57.660],
  ["M7", 10.724, 64.660],
  ["M7", 10.724, 71.660],
  ["M7", 8.420, 57.660],
  ["M7", 8.420, 64.660],
  ["M7", 8.420, 71.660],
  ["M7", 70.628, 57.660],
  ["M7", 70.628, 64.660],
  ["M7", 70.628, 71.660],
  ["M7", 68.324, 57.660],
  ["M7", 68.324, 64.660],
  ["M7", 68.324, 71.660],
  ["M7", 66.020, 57.660],
  ["M7", 66.020, 64.660],
  ["M7", 66.020, 71.660],
  ["M7", 63.716, 57.660],
  ["M7", 63.716, 64.660],
  ["M7", 63.716, 71.660],
  ["M7", 61.412, 57.660],
  ["M7", 61.412, 64.660],
  ["M7", 61.412, 71.660],
  ["M7", 59.108, 57.660],
  ["M7", 59.108, 64.660],
  ["M7", 59.108, 71.660],
  ["M7", 56.804, 57.660],
  ["M7", 56.804, 64.660],
  ["M7", 56.804, 71.660],
  ["M7", 121.316, 57.660],
  ["M7", 121.316, 64.660],
  ["M7", 121.316, 71.660],
  ["M7", 119.012, 57.660],
  ["M7", 119.012, 64.660],
  ["M7", 119.012, 71.660],
  ["M7", 116.708, 57.660],
  ["M7", 116.708, 64.660],
  ["M7", 116.708, 71.660],
  ["M7", 114.404, 57.660],
  ["M7", 114.404, 64.660],
  ["M7", 114.404, 71.660],
  ["M7", 112.100, 57.660],
  ["M7", 112.100, 64.660],
  ["M7", 112.100, 71.660],
  ["M7", 109.796, 57.660],
  ["M7", 109.796, 64.660],
  ["M7", 109.796, 71.660],
  ["M7", 107.492, 57.660],
  ["M7", 107.492, 64.660],
  ["M7", 107.492, 71.660],
  ["M7", 172.004, 57.660],
  ["M7", 172.004, 64.660],
  ["M7", 172.004, 71.660],
  ["M7", 169.700, 57.660],
  ["M7", 169.700, 64.660],
  ["M7", 169.700, 71.660],
  ["M7", 167.396, 57.660],
  ["M7", 167.396, 64.660],
  ["M7", 167.396, 71.660],
  ["M7", 165.092, 57.660],
  ["M7", 165.092, 64.660],
  ["M7", 165.092, 71.660],
  ["M7", 162.788, 57.660],
  ["M7", 162.788, 64.660],
  ["M7", 162.788, 71.660],
  ["M7", 160.484, 57.660],
  ["M7", 160.484, 64.660],
  ["M7", 160.484, 71.660],
  ["M7", 158.180, 57.660],
  ["M7", 158.180, 64.660],
  ["M7", 158.180, 71.660],
  ["M7", 220.388, 57.660],
  ["M7", 220.388, 64.660],
  ["M7", 220.388, 71.660],
  ["M7", 218.084, 57.660],
  ["M7", 218.084, 64.660],
  ["M7", 218.084, 71.660],
  ["M7", 215.780, 57.660],
  ["M7", 215.780, 64.660],
  ["M7", 215.780, 71.660],
  ["M7", 213.476, 57.660],
  ["M7", 213.476, 64.660],
  ["M7", 213.476, 71.660],
  ["M7", 211.172, 57.660],
  ["M7", 211.172, 64.660],
  ["M7", 211.172, 71.660],
  ["M7", 208.868, 57.660],
  ["M7", 208.868, 64.660],
  ["M7", 208.868, 71.660],
  ["M7", 22.244, 107.660],
  ["M7", 22.244, 114.660],
  ["M7", 22.244, 121.660],
  ["M7", 19.940, 107.660],
  ["M7", 19.940, 114.660],
  ["M7", 19.940, 121.660],
  ["M7", 17.636, 107.660],
  ["M7", 17.636, 114.660],
  ["M7", 17.636, 121.660],
  ["M7", 15.332, 107.660],
  ["M7", 15.332, 114.660],
  ["M7", 15.332, 121.660],
  ["M7", 13.028, 107.660],
  ["M7", 13.028, 114.660],
  ["M7", 13.028, 121.660],
  ["M7", 10.724, 107.660],
  ["M7", 10.724, 114.660],
  ["M7", 10.724, 121.660],
  ["M7", 8.420, 107.660],
  ["M7", 8.420, 114.660],
  ["M7", 8.420, 121.660],
  ["M7", 70.628, 107.660],
  ["M7", 70.628, 114.660],
  ["M7", 70.628, 121.660],
  ["M7", 68.324, 107.660],
  ["M7", 68.324, 114.660],
  ["M7", 68.324, 121.660],
  ["M7", 66.020, 107.660],
  ["M7", 66.020, 114.660],
  ["M7", 66.020, 121.660],
  ["M7", 63.716, 107.660],
  ["M7", 63.716, 114.660],
  ["M7", 63.716, 121.660],
  ["M7", 61.412, 107.660],
  ["M7", 61.412, 114.660],
  ["M7", 61.412, 121.660],
  ["M7", 59.108, 107.660],
  ["M7", 59.108, 114.660],
  ["M7", 59.108, 121.660],
  ["M7", 56.804, 107.660],
  ["M7", 56.804, 114.660],
  ["M7", 56.804, 121.660],
  ["M7", 121.316, 107.660],
  ["M7", 121.316, 114.660],
  ["M7", 121.316, 121.660],
  ["M7", 119.012, 107.660],
  ["M7", 119.012, 114.660],
  ["M7", 119.012, 121.660],
  ["M7", 116.708, 107.660],
  ["M7", 116.708, 114.660],
  ["M7", 116.708, 121.660],
  ["M7", 114.404, 107.660],
  ["M7", 114.404, 114.660],
  ["M7", 114.404, 121.660],
  ["M7", 112.100, 107.660],
  ["M7", 112.100, 114.660],
  ["M7", 112.100, 121.660],
  ["M7", 109.796, 107.660],
  ["M7", 109.796, 114.660],
  ["M7", 109.796, 121.660],
  ["M7", 107.492, 107.660],
  ["M7", 107.492, 114.660],
  ["M7", 107.492, 121.660],
  ["M7", 172.004, 107.660],
  ["M7", 172.004, 114.660],
  ["M7", 172.004, 121.660],
  ["M7", 169.700, 107.660],
  ["M7", 169.700, 114.660],
  ["M7", 169.700, 121.660],
  ["M7", 167.396, 107.660],
  ["M7", 167.396, 114.660],
  ["M7", 167.396, 121.660],
  ["M7", 165.092, 107.660],
  ["M7", 165.092, 114.660],
  ["M7", 165.092, 121.660],
  ["M7", 162.788, 107.660],
  ["M7", 162.788, 114.660],
  ["M7", 162.788, 121.660],
  ["M7", 160.484, 107.660],
  ["M7", 160.484, 114.660],
  ["M7", 160.484, 121.660],
  ["M7", 158.180, 107.660],
  ["M7", 158.180, 114.660],
  ["M7", 158.180, 121.660],
  ["M7", 220.388, 107.660],
  ["M7", 220.388, 114.660],
  ["M7", 220.388, 121.660],
  ["M7", 218.084, 107.660],
  ["M7", 218.084, 114.660],
  ["M7", 218.084, 121.660],
  ["M7", 215.780, 107.660],
  ["M7", 215.780, 114.660],
  ["M7", 215.780, 121.660],
  ["M7", 213.476, 107.660],
  ["M7", 213.476, 114.660],
  ["M7", 213.476, 121.660],
  ["M7", 211.172, 107.660],
  ["M7", 211.172, 114.660],
  ["M7", 211.172, 121.660],
  ["M7", 208.868, 107.660],
  ["M7", 208.868, 114.660],
  ["M7", 208.868, 121.660],
]
sources.VSS = [
  ["M7", 46.436, 32.660],
  ["M7", 46.436, 39.660],
  ["M7", 46.436, 46.660],
  ["M7", 44.132, 32.660],
  ["M7", 44.132, 39.660],
  ["M7", 44.132, 46.660],
  ["M7", 41.828, 32.660],
  ["M7", 41.828, 39.660],
  ["M7", 41.828, 46.660],
  ["M7", 39.524, 32.660],
  ["M7", 39.524, 39.660],
  ["M7", 39.524, 46.660],
  ["M7", 37.220, 32.660],
  ["M7", 37.220, 39.660],
  ["M7", 37.220, 46.660],
  ["M7", 34.916, 32.660],
  ["M7", 34.916, 39.660],
  ["M7", 34.916, 46.660],
  ["M7", 32.612, 32.660],
  ["M7", 32.612, 39.660],
  ["M7", 32.612, 46.660],
  ["M7", 97.124, 32.660],
  ["M7", 97.124, 39.660],
  ["M7", 97.124, 46.660],
  ["M7", 94.820, 32.660],
  ["M7", 94.820, 39.660],
  ["M7", 94.820, 46.660],
  ["M7", 92.516, 32.660],
  ["M7", 92.516, 39.660],
  ["M7", 92.516, 46.660],
  ["M7", 90.212, 32.660],
  ["M7", 90.212, 39.660],
  ["M7", 90.212, 46.660],
  ["M7", 87.908, 32.660],
  ["M7", 87.908, 39.660],
  ["M7", 87.908, 46.660],
  ["M7", 85.604, 32.660],
  ["M7", 85.604, 39.660],
  ["M7", 85.604, 46.660],
  ["M7", 83.300, 32.660],
  ["M7", 83.300, 39.660],
  ["M7", 83.300, 46.660],
  ["M7", 145.508, 32.660],
  ["M7", 145.508, 39.660],
  ["M7", 145.508, 46.660],
  ["M7", 143.204, 32.660],
  ["M7", 143.204, 39.660],
  ["M7", 143.204, 46.660],
  ["M7", 140.900, 32.660],
  ["M7", 140.900, 39.660],
  ["M7", 140.900, 46.660],
  ["M7", 138.596, 32.660],
  ["M7", 138.596, 39.660],
  ["M7", 138.596, 46.660],
  ["M7", 136.292, 32.660],
  ["M7", 136.292, 39.660],
  ["M7", 136.292, 46.660],
  ["M7", 133.988, 32.660],
  ["M7", 133.988, 39.660],
  ["M7", 133.988, 46.660],
  ["M7", 131.684, 32.660],
  ["M7", 131.684, 39.660],
  ["M7", 131.684, 46.660],
  ["M7", 196.196, 32.660],
  ["M7", 196.196, 39.660],
  ["M7", 196.196, 46.660],
  ["M7", 193.892, 32.660],
  ["M7", 193.892, 39.660],
  ["M7", 193.892, 46.660],
  ["M7", 191.588, 32.660],
  ["M7", 191.588, 39.660],
  ["M7", 191.588, 46.660],
  ["M7", 189.284, 32.660],
  ["M7", 189.284, 39.660],
  ["M7", 189.284, 46.660],
  ["M7", 186.980, 32.660],
  ["M7", 186.980, 39.660],
  ["M7", 186.980, 46.660],
  ["M7", 184.676, 32.660],
  ["M7", 184.676, 39.660],
  ["M7", 184.676, 46.660],
  ["M7", 182.372, 32.660],
  ["M7", 182.372, 39.660],
  ["M7", 182.372, 46.660],
  ["M7", 46.436, 82.660],
  ["M7", 46.436, 89.660],
  ["M7", 46.436, 96.660],
  ["M7", 44.132, 82.660],
  ["M7", 44.132, 89.660],
  ["M7", 44.132, 96.660],
  ["M7", 41.828, 82.660],
  ["M7", 41.828, 89.660],
  ["M7", 41.828, 96.660],
  ["M7", 39.524, 82.660],
  ["M7", 39.524, 89.660],
  ["M7", 39.524, 96.660],
  ["M7", 37.220, 82.660],
  ["M7", 37.220, 89.660],
  ["M7", 37.220, 96.660],
  ["M7", 34.916, 82.660],
  ["M7", 34.916, 89.660],
  ["M7", 34.916, 96.660],
  ["M7", 32.612, 82.660],
  ["M7", 32.612, 89.660],
  ["M7", 32.612, 96.660],
  ["M7", 97.124, 82.660],
  ["M7", 97.124, 89.660],
  ["M7", 97.124, 96.660],
  ["M7", 94.820, 82.660],
  ["M7", 94.820, 89.660],
  ["M7", 94.820, 96.660],
  ["M7", 92.516, 82.660],
  ["M7", 92.516, 89.660],
  ["M7", 92.516, 96.660],
  ["M7", 90.212, 82.660],
  ["M7", 90.212, 89.660],
  ["M7", 90.212, 96.660],
  ["M7", 87.908, 82.660],
  ["M7", 87.908, 89.660],
  ["M7", 87.908, 96.660],
  ["M7", 85.604, 82.660],
  ["M7", 85.604, 89.660],
  ["M7", 85.604, 96.660],
  ["M7", 83.300, 82.660],
  ["M7", 83.300, 89.660],
  ["M7", 83.300, 96.660],
  ["M7", 145.508, 82.660],
  ["M7", 145.508, 89.660],
  ["M7", 145.508, 96.660],
  ["M7", 143.204, 82.660],
  ["M7", 143.204, 89.660],
  ["M7", 143.204, 96.660],
  ["M7", 140.900, 82.660],
  ["M7", 140.900, 89.660],
  ["M7", 140.900, 96.660],
  ["M7", 138.596, 82.660],
  ["M7", 138.596, 89.660],
  ["M7", 138.596, 96.660],
  ["M7", 136.292, 82.660],
  ["M7", 136.292, 89.660],
  ["M7", 136.292, 96.660],
  ["M7", 133.988, 82.660],
  ["M7", 133.988, 89.660],
  ["M7", 133.988, 96.660],
  ["M7", 131.684, 82.660],
  ["M7", 131.684, 89.660],
  ["M7", 131.684, 96.660],
  ["M7", 196.196, 82.660],
  ["M7", 196.196, 89.660],
  ["M7", 196.196, 96.660],
  ["M7", 193.892, 82.660],
  ["M7", 193.892, 89.660],
  ["M7", 193.892, 96.660],
  ["M7", 191.588, 82.660],
  ["M7", 191.588, 89.660],
  ["M7", 191.588, 96.660],
  ["M7", 189.284, 82.660],
  ["M7", 189.284, 89.660],
  ["M7", 189.284, 96.660],
  ["M7", 186.980, 82.660],
  ["M7", 186.980, 89.660],
  ["M7", 186.980, 96.660],
  ["M7", 184.676, 82.660],
  ["M7", 184.676, 89.660],
  ["M7", 184.676, 96.660],
  ["M7", 182.372, 82.660],
  ["M7", 182.372, 89.660],
  ["M7", 182.372, 96.660],
  ["M7", 46.436, 132.660],
  ["M7", 46.436, 139.660],
  ["M7", 44.132, 132.660],
  ["M7", 44.132, 139.660],
  ["M7", 41.828, 132.660],
  ["M7", 41.828, 139.660],
  ["M7", 39.524, 132.660],
  ["M7", 39.524, 139.660],
  ["M7", 37.220, 132.660],
  ["M7", 37.220, 139.660],
  ["M7", 34.916, 132.660],
  ["M7", 34.916, 139.660],
  ["M7", 32.612, 132.660],
  ["M7", 32.612, 139.660],
  ["M7", 97.124, 132.660],
  ["M7", 97.124, 139.660],
  ["M7", 94.820, 132.660],
  ["M7", 94.820, 139.660],
  ["M7", 92.516, 132.660],
  ["M7", 92.516, 139.660],
  ["M7", 90.212, 132.660],
  ["M7", 90.212, 139.660],
  ["M7", 87.908, 132.660],
  ["M7", 87.908, 139.660],
  ["M7", 85.604, 132.660],
  ["M7", 85.604, 139.660],
  ["M7", 83.300, 132.660],
  ["M7", 83.300, 139.660],
  ["M7", 145.508, 132.660],
  ["M7", 145.508, 139.660],
  ["M7", 143.204, 132.660],
  ["M7", 143.204, 139.660],
  ["M7", 140.900, 132.660],
  ["M7", 140.900, 139.660],
  ["M7", 138.596, 132.660],
  ["M7", 138.596, 139.660],
  ["M7", 136.292, 132.660],
  ["M7", 136.292, 139.660],
  ["M7", 133.988, 132.660],
  ["M7", 133.988, 139.660],
  ["M7", 131.684, 132.660],
  ["M7", 131.684, 139.660],
  ["M7", 196.196, 132.660],
  ["M7", 196.196, 139.660],
  ["M7", 193.892, 132.660],
  ["M7", 193.892, 139.660],
  ["M7", 191.588, 132.660],
  ["M7", 191.588, 139.660],
  ["M7", 189.284, 132.660],
  ["M7", 189.284, 139.660],
  ["M7", 186.980, 132.660],
  ["M7", 186.980, 139.660],
  ["M7", 184.676, 132.660],
  ["M7", 184.676, 139.660],
  ["M7", 182.372, 132.660],
  ["M7", 182.372, 139.660],
]
