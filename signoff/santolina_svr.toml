include = ["signoff/santolina_svr.limits.toml", "signoff/santolina_svr.common.toml"]
design = "design.json"

# The layout build that is judged: signoff run ... -D flow_build=DIR judges another.
[vars]
flow_build = "build/santolina_svr"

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

# GOALS OF RELEASE 1.4
# Power on the workload at sign-off's power corner, 10% under the 114.42 mW of release 1.2, with the
# SRAM adder of 1.2 mW a macro.
[[goal]]
figure = "power_mw"
max = 103.0
