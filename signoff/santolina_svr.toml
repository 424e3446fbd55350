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
# Bump feed points on the M7 straps, 50 um apart per rail with VSS half a pitch off VDD, as
# flow/pdn.tcl writes them for the frozen outline (build/santolina_svr/power_sources.toml).
sources.VDD = [
  ["M7", 15.332, 14.660],
  ["M7", 63.716, 14.660],
  ["M7", 114.404, 14.660],
  ["M7", 165.092, 14.660],
  ["M7", 215.780, 14.660],
  ["M7", 15.332, 64.660],
  ["M7", 63.716, 64.660],
  ["M7", 114.404, 64.660],
  ["M7", 165.092, 64.660],
  ["M7", 215.780, 64.660],
  ["M7", 15.332, 114.660],
  ["M7", 63.716, 114.660],
  ["M7", 114.404, 114.660],
  ["M7", 165.092, 114.660],
  ["M7", 215.780, 114.660],
]
sources.VSS = [
  ["M7", 39.524, 39.660],
  ["M7", 90.212, 39.660],
  ["M7", 138.596, 39.660],
  ["M7", 189.284, 39.660],
  ["M7", 39.524, 89.660],
  ["M7", 90.212, 89.660],
  ["M7", 138.596, 89.660],
  ["M7", 189.284, 89.660],
  ["M7", 39.524, 139.660],
  ["M7", 90.212, 139.660],
  ["M7", 138.596, 139.660],
  ["M7", 189.284, 139.660],
]
