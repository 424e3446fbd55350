# TOOLS
# Every command line that names a tool lives here, and the flow's makefile uses these variables.
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl
PNR = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
SIM = poppy sim
EQUIV = eqcheck --config
PYTHON = python3

export PNR_HOOKS
