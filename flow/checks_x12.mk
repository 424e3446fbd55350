# TWELVE-LANE DERIVATIVE
# The derivative's RTL is proved equal to the main line's at twelve lanes through its synthesized
# netlists, and each level's layout netlist to its own RTL. The main line's RTL is that of commit
# 257f1c9, whose window holds the active flag low for windows centred before cycle 0, and which
# release 1.6 carries. The netlists and their synthesis stages come from the lane and top builds,
# final.v once routed.
X12_BASE ?= 257f1c9
X12_RTL ?= rtl
X12_ONLY ?= lane top
X12_CHECKS ?= $(CHECKS_BUILD)/equiv_x12
LANE_X12_BUILD ?= build/svr_lane_x12
TOP_X12_BUILD ?= build/santolina_svr_x12
LANE_X12_NETLIST ?= $(LANE_X12_BUILD)/final.v
LANE_X12_STAGES ?= $(LANE_X12_BUILD)/stages
TOP_X12_NETLIST ?= $(TOP_X12_BUILD)/final.v
TOP_X12_STAGES ?= $(TOP_X12_BUILD)/stages
EQUIV_X12_CHECK ?= bash tools/equiv_x12.sh
X12_LIBS = $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))

.PHONY: equiv-x12 equiv-lane-x12 equiv-top-x12
equiv-x12:
	$(EQUIV_X12_CHECK) release --base $(X12_BASE) --rtl $(X12_RTL) --only "$(X12_ONLY)" $(X12_LIBS) \
	  --out $(X12_CHECKS)/release

equiv-lane-x12:
	$(EQUIV_X12_CHECK) lane --netlist $(LANE_X12_NETLIST) --stages $(LANE_X12_STAGES) --rtl $(X12_RTL) \
	  $(X12_LIBS) --out $(X12_CHECKS)/lane

equiv-top-x12:
	$(EQUIV_X12_CHECK) top --netlist $(TOP_X12_NETLIST) --stages $(TOP_X12_STAGES) --rtl $(X12_RTL) \
	  $(X12_LIBS) --out $(X12_CHECKS)/top

# OWN CHECKS ON THE FLAT NETLIST
# Own checks of santolina_svr_x12 on the flat netlist of both levels, the top's with every lane's.
# The netlists are no prerequisites, so that a check reads finished builds as they are.
X12_TOP = santolina_svr_x12
X12_LANES = 12
X12_RTL_FILES ?= rtl/files_x12.f
X12_LANE_BUILD ?= build/svr_lane_x12
X12_TOP_BUILD ?= build/santolina_svr_x12
X12_LANE_NETLIST ?= $(X12_LANE_BUILD)/final.v
X12_TOP_NETLIST ?= $(X12_TOP_BUILD)/final.v
X12_LANE_CHAINS ?= $(X12_LANE_BUILD)/final_scan_chains.txt
X12_TOP_CHAINS ?= $(X12_TOP_BUILD)/final_scan_chains.txt
X12_FOUR_STATE_DESIGNS ?= rtl netlist

.PHONY: scan-chains-x12 scan-shift-x12 four-state-x12 power-x12 selftest-x12 check-floorplan-x12

# The placed top against its floorplan: outline, lanes, blockages, SRAMs, densities, pins, layers
# and bump map; and sign-off's feed points against those of the build
X12_LANE_LEF_CHECKED ?= $(X12_LANE_BUILD)/views/svr_lane_x12.lef
check-floorplan-x12:
	$(PYTHON) scripts/check_floorplan_x12.py $(X12_TOP_BUILD) --lane-lef $(X12_LANE_LEF_CHECKED)
	$(PYTHON) scripts/power_sources.py --build $(X12_TOP_BUILD)/power_sources.toml --config signoff/santolina_svr_x12.toml

# The top's chain list must hold each lane's chain whole, as the lane's own list gives it, and
# chains 0 to 14 the same count within 5%.
scan-chains-x12:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_x12
	$(PYTHON) scripts/scan_chain_levels.py --top $(X12_TOP_CHAINS) --block $(X12_LANE_CHAINS) \
	  --lanes $(X12_LANES) --spread 5 --out $(CHECKS_BUILD)/scan_shift_x12/flat_scan_chains.txt

scan-shift-x12: scan-chains-x12
	$(SCAN_SHIFT_CHECK) --netlist $(X12_TOP_NETLIST) --block $(X12_LANE_NETLIST) \
	  --chains $(CHECKS_BUILD)/scan_shift_x12/flat_scan_chains.txt --files $(X12_RTL_FILES) \
	  $(addprefix --lib ,$(CELL_LIBS)) --top $(X12_TOP) --lanes $(X12_LANES) --plusargs +revision=1 \
	  --out $(CHECKS_BUILD)/scan_shift_x12

four-state-x12:
	$(FOUR_STATE_CHECK) $(if $(filter rtl,$(X12_FOUR_STATE_DESIGNS)),--rtl $(X12_RTL_FILES)) \
	  $(if $(filter netlist,$(X12_FOUR_STATE_DESIGNS)),--netlist $(X12_TOP_NETLIST) --netlist $(X12_LANE_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS))) --top $(X12_TOP) --lanes $(X12_LANES) --out $(CHECKS_BUILD)/four_state_x12

# Power on the workload per level and in all, from the sign-off runs of the top and of the lane. The
# plan took release 1.4's 10.4 pJ a symbol at twelve lanes.
X12_SIGNOFF_CONFIG ?= signoff/santolina_svr_x12.toml
X12_TOP_SIGNOFF ?= build/signoff/santolina_svr_x12
X12_LANE_SIGNOFF ?= build/signoff/svr_lane_x12
X12_PLAN_PJ = 10.4
power-x12:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/power_levels.py --top $(X12_TOP_SIGNOFF) --config $(X12_SIGNOFF_CONFIG) \
	  $(addprefix --block ,$(X12_LANE_SIGNOFF)) --block-cell svr_lane_x12 --copies $(X12_LANES) \
	  --plan-pj $(X12_PLAN_PJ) --out $(CHECKS_BUILD)/power_x12.tsv

selftest-x12:
	bash scripts/selftest.sh x12
