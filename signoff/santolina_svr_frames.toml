include = ["signoff/santolina_svr.limits.toml", "signoff/santolina_svr.common.toml"]
name = "santolina_svr-frames"
design = "build/frames/design.json"

# The ECO's netlist is compared with the synthesized patched RTL, and its layout with 1.0's.
[files]
synth = "build/frames/synth.v"
def = "build/frames/final.def"
gds = "build/frames/final.gds"

# FROZEN
# The ECO starts from 1.0's final layout and may only add the cells of the change.
[frozen]
start = "build/santolina_svr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_frame.frames_high*", "u_regs.u_core.frames_high_snapshot*"]
reason = "the 32 flops of FRAMES[31:16] and its snapshot are new sinks of the clock tree, the counter on the clk leaves of FRAMES[15:0] and the snapshot on the gated leaves of the low half's snapshot"

# GOALS OF THE ECO
# Derived in the ECO's run record: no 1.0 cell moves, is resized or goes, and the change adds the
# 176 cells that the ECO script makes, with at most one repair cell for each of its 32 flops.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 176
max = 208
