# TWELVE-LANE DERIVATIVE
# The derivative's RTL is proved equal to release 1.5 at twelve lanes through its synthesized
# netlists, and each level's layout netlist to its own RTL. The netlists and their synthesis stages
# come from the lane and top builds, final.v once routed.
X12_BASE ?= b95cfb7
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
