# Santolina-SVR: synthesis, layout, checks and sign-off
include tools/tools.mk

SIGNOFF_CONFIG = signoff/santolina_svr.toml
FLOW_BUILD ?= build/santolina_svr

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so a stage that
# depends on stamps is redone when its inputs' content changes, not their dates.
STAMPS = $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include flow/flow.mk
include eco/frames.mk

.DEFAULT_GOAL := place
.PHONY: bench mutants function-ci early check-floorplan check-views compare-slack vt-mix equiv scan-shift four-state selftest ci signoff \
  model-runs

# FUNCTION
SIGNOFF_ARGS ?=
FUNCTION_CHECKS = lock,design,bench,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --only $(FUNCTION_CHECKS)

function-ci: mutants

model-runs:
	bash scripts/model_runs.sh

# EARLY AND OWN CHECKS
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $(FLOW_BUILD)/placed.def

check-floorplan: $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)
	$(PYTHON) scripts/power_sources.py --build $(FLOW_BUILD)/power_sources.toml --config signoff/santolina_svr.common.toml

check-views: views
	$(PYTHON) scripts/check_views.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_sdc_views.py $(FLOW_BUILD)

vt-mix: $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_BUILD)/placed.v

# The netlist is no prerequisite, so that a report on final.v starts no layout stage.
.PHONY: clock-gating
clock-gating:
	$(PYTHON) scripts/clock_gating.py $(LAST_NETLIST)

# NETLIST CHECKS
# LAST_NETLIST is the newest netlist that CI builds, final.v once it runs the router.
LAST_NETLIST ?= $(FLOW_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SYNTH_STAGES ?= $(FLOW_BUILD)/stages
CHECKS_BUILD ?= build/checks
FOUR_STATE_DESIGNS ?= rtl netlist
CELL_LIBS = $(sort $(wildcard $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
MACRO_LIBS = $(FLOW_KIT)/lib/NLDM/fakeram7_256x32.lib

equiv: $(LAST_NETLIST)
	$(EQUIV_CHECK) --netlist $(LAST_NETLIST) --stages $(SYNTH_STAGES) --files $(RTL_FILES) \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --out $(CHECKS_BUILD)/equiv

scan-shift: $(LAST_NETLIST)
	$(SCAN_SHIFT_CHECK) --netlist $(LAST_NETLIST) --chains $(SCAN_CHAINS) --files $(RTL_FILES) \
	  $(addprefix --lib ,$(CELL_LIBS)) --out $(CHECKS_BUILD)/scan_shift

# The netlist is a prerequisite only when it is simulated, so an RTL-only run starts no layout.
four-state: $(if $(filter netlist,$(FOUR_STATE_DESIGNS)),$(LAST_NETLIST))
	$(FOUR_STATE_CHECK) $(if $(filter rtl,$(FOUR_STATE_DESIGNS)),--rtl $(RTL_FILES)) \
	  $(if $(filter netlist,$(FOUR_STATE_DESIGNS)),--netlist $(LAST_NETLIST) $(addprefix --lib ,$(CELL_LIBS))) \
	  --out $(CHECKS_BUILD)/four_state

selftest:
	bash scripts/selftest.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SLACK CORRELATION
# The flow's final endpoints against sign-off's, setup at SS and hold at FF, in both modes.
SIGNOFF_OUT ?= build/signoff/santolina_svr
compare-slack:
	$(PYTHON) scripts/compare_slack.py --setup $(FLOW_BUILD)/final_setup_slow.txt \
	  --signoff-setup $(SIGNOFF_OUT)/timing/func/SS/sta.tsv $(SIGNOFF_OUT)/timing/shift/SS/sta.tsv \
	  --hold $(FLOW_BUILD)/final_hold_fast.txt \
	  --signoff-hold $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(SIGNOFF_OUT)/timing/shift/FF/sta.tsv

# SIGN-OFF
# Rebuilds the block to GDS and views from the committed files, and the ECO of release 1.1 on its
# final database, runs the whole sign-off of each and then the project's own checks on both.
signoff: gds views frames-synth frames-gds frames-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	signoff run $(FRAMES_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) compare-slack check-views
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_BUILD)/final.v
	$(MAKE) clock-gating LAST_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) equiv scan-shift four-state LAST_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) frames-checks
	bash scripts/selftest.sh
