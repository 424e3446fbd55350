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

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "while the chains shift, the scan muxes of the synchronizer flops select the chain, so neither raw reset reaches a register"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL has the ports with scan_out tied low"

# POWER

[power]
# Bump feed points (layer, x and y in um), which the flow writes once the grid is built, for example:
# sources.VDD = [["M7", 25.0, 25.0], ["M7", 75.0, 75.0]]
# sources.VSS = [["M7", 25.0, 75.0], ["M7", 75.0, 25.0]]
