include = ["signoff/santolina_svr_1600.limits.toml", "signoff/santolina_svr.common.toml"]
design = "design.json"

# The 1.6 GHz speed grade of santolina_svr: the same layout, judged with the core period of the
# functional mode at 625 ps. Everything else is as in signoff/santolina_svr.toml.

# The layout build that is judged: signoff run ... -D flow_build=DIR judges another.
[vars]
flow_build = "build/santolina_svr"

# MODES: the SDC takes the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "625" }

# The workload run at the grade's period, so that power counts 1.6 GHz.
[power]
workload = "test=workload +period_ns=0.625"

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/final.def"
gds = "$flow_build/final.gds"

# GOALS OF RELEASE 1.5
# Power on the workload at sign-off's power corner at 1.6 GHz: 1.4's 10.4 pJ a symbol at 9.6 GBd
# is about 100 mW, and the rest is for faster cells.
[[goal]]
figure = "power_mw"
max = 110.0
