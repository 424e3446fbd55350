include = ["signoff/santolina_svr.limits.toml", "signoff/santolina_svr.common.toml"]
name = "santolina_svr-status"
design = "build/status/design.json"

# Release 1.3: the ECO's netlist is compared with the synthesized 1.3 RTL, and its layout with 1.2's.
[files]
synth = "build/status/synth.v"
def = "build/status/final.def"
gds = "build/status/final.gds"

# FROZEN
# A metal-only change: every cell and fill of 1.2 in its place, the pins and the outline as they
# were, and the grid's layers untouched.
[frozen]
start = "build/santolina_svr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7"]
reason = "release 1.3 changes only the masks M1 to M5 and V1 to V4, with spare cells of 1.2; M6, M7, V5 and V6 carry the grid and the bump feed"

# GOALS OF THE ECO
# No cell is added, removed, moved or resized. The plan routes 78 nets again, 38 of them new,
# and cuts 2 clock leaves at the pins of the spare flops that left them: 80 nets change their
# wiring. Two of the 78 are tie nets that keep only their tie cell and lose all wiring, so 76 to
# 80 nets may count as rerouted (eco/status_plan.txt, runs/eco_status.rst).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 76
max = 80
