include = ["signoff/santolina_svr.limits.toml", "signoff/santolina_svr.common.toml"]
name = "santolina_svr-frames"
design = "build/frames/design.json"

# The ECO's netlist is compared with the synthesized patched RTL, and its layout with 1.0's.
[files]
synth = "build/frames/synth.v"
def = "build/frames/final.def"
gds = "build/frames/final.gds"

# FROZEN
[frozen]
start = "build/santolina_svr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be filled in"
