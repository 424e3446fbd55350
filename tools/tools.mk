# TOOLS
# Every command line that names a tool lives here, and the flow's makefile uses these variables.
SYNTH = gatesyn tools/synth.tcl
# The six-lane top's synthesis names array bits as sign-off's RTL reader does (tools/synth.tcl).
SYNTH_MAIN = SYNTH_ARRAY_NAMES=bits $(SYNTH)
SYNTH_SCRIPTS = tools/synth.tcl
PNR = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl
X12_HOOKS = tools/pnr_hooks_x12.tcl
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
SIM = poppy sim
EQUIV = eqcheck --config
PYTHON = python3

# Testbench runs outside sign-off, as $(call SIM_RUN,FILE_LIST,TOP,PLUSARGS)
SIM_RUN = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --threads 4 --seed 1 $(3)

# OWN CHECKS
EQUIV_CHECK = bash tools/equiv.sh
SCAN_SHIFT_CHECK = bash tools/scan_shift.sh
FOUR_STATE_CHECK = bash tools/four_state.sh
RANDOM_START_CHECK = bash tools/random_start.sh
EQUIV_RELEASE_CHECK = bash tools/equiv_release.sh
EQUIV_X12_CHECK = bash tools/equiv_x12.sh

# Workload runs of the routed netlist, zero-delay and timed, for make power-glitch
WORKLOAD_SIM = bash tools/workload_sim.sh

export PNR_HOOKS PYTHON WORKLOAD_SIM

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@eqcheck --version | head -1
