include = ["signoff/santolina_svr.limits.toml", "signoff/santolina_svr.common.toml"]
design = "design.json"

[files]
synth = "build/santolina_svr/synth.v"
def = "build/santolina_svr/final.def"
gds = "build/santolina_svr/final.gds"
