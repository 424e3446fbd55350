# RELEASE 1.3: STATUS FIELDS BY A METAL-ONLY ECO
# Included by the top makefile after flow/flow.mk. The 1.2 base is built in FLOW_BUILD from rtl/,
# and the ECO edits its final database with spare cells alone (eco/status_plan.txt). The 1.3 RTL
# is rtl/ with eco/status.patch, in a copy under STATUS_BUILD.
STATUS_BUILD ?= build/status
STATUS_SRC = $(STATUS_BUILD)/src
STATUS_PATCH = eco/status.patch
STATUS_PLAN = eco/status_plan.txt
STATUS_CONFIG = signoff/santolina_svr-status.toml
STATUS_FILES = $(STATUS_SRC)/files.f
STATUS_ENV = FLOW_BUILD=$(STATUS_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) ECO_START=$(FLOW_BUILD) \
  ECO_EDIT_DIR=$(STATUS_BUILD)/edit ECO_PLAN=$(STATUS_PLAN)

# Masks that the ECO may change, and the layers it routes on. M6, M7, V5 and V6 carry the grid
# and the bump feed and stay as 1.2 drew them.
STATUS_LAYERS = M1 V1 M2 V2 M3 V3 M4 V4 M5
STATUS_HELD = V5,M6,V6,M7
STATUS_BOTTOM = M2
# The four spare flops join chain 2, the only chain on their clock leaves, so the clk chains
# differ by up to 5 flops (1,317 to 1,322).
STATUS_CHAIN_SPREAD = 5
STATUS_TOP = M5

.PHONY: status-src status-synth eco-status status-gds status-views status-checks status-equiv \
  status-function status-signoff

status-src: $(STATUS_FILES)
status-synth: $(STATUS_BUILD)/synth.v
eco-status: $(STATUS_BUILD)/final.odb $(STATUS_BUILD)/final_clock.rpt $(STATUS_BUILD)/final_setup_slow.txt \
  $(STATUS_BUILD)/final_hold_fast.txt $(STATUS_BUILD)/eco_paths_slow.txt $(STATUS_BUILD)/eco_paths_fast.txt
status-gds: $(STATUS_BUILD)/final.gds $(STATUS_BUILD)/routed.png
status-views: $(STATUS_BUILD)/final.gds $(STATUS_BUILD)/views/santolina_svr_slow.lib \
  $(STATUS_BUILD)/views/santolina_svr_fast.lib

# SOURCES OF 1.3
# A copy of rtl/, model/, tb/ and tests/ with the patch applied, its file list, and the design description
# of 1.3's sign-off with its paths moved to the copy. The bench of 1.3 runs the status checks in
# its refused run, so it keeps the twelve runs of 1.2.
BASE_FILES = rtl/files.f
BASE_SOURCES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(BASE_FILES) 2>/dev/null)
$(eval $(call content_stamp,status_src,$(STATUS_PATCH) design.json $(BASE_FILES) $(BASE_SOURCES) \
  $(wildcard model/*.sv) $(wildcard tb/*.sv) $(wildcard tests/*.sv)))
$(STATUS_FILES): $(STAMPS)/status_src.md5
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl model tb tests $(STATUS_SRC)/
	patch -s -p1 -d $(STATUS_SRC) < $(STATUS_PATCH)
	sed -e 's|^rtl/|$(STATUS_SRC)/rtl/|' $(BASE_FILES) > $(STATUS_FILES)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  move = lambda p: "$(STATUS_SRC)/" + p if p.startswith(("rtl/", "model/", "tb/")) else p; \
	  d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); \
	  json.dump(d, open("$(STATUS_BUILD)/design.json", "w"), indent=2)'

STATUS_SOURCES = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(BASE_SOURCES))
$(STATUS_SOURCES) $(STATUS_BUILD)/design.json: $(STATUS_FILES) ;

# SYNTHESIS OF 1.3
# The reference of the ECO's equivalence and of its sign-off; the layout does not use it.
$(eval $(call content_stamp,status_synth,$(STATUS_FILES) $(STATUS_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPTS)))
$(STATUS_BUILD)/synth.v: $(STAMPS)/status_synth.md5
	$(SYNTH) $(STATUS_BUILD) $(STATUS_FILES) $(FLOW_SDC) > $(STATUS_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/synth.log; exit 1; }
	@cat $(STATUS_BUILD)/synth_area.rpt

# ECO ON THE 1.2 FINAL DATABASE
# Edit the connections, strip and cut the old wiring, route the change alone in a scratch session
# on its layers, splice its wiring back and write the final database.
$(eval $(call content_stamp,status_eco,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt $(LAYOUT_SCRIPTS) \
  $(STATUS_PLAN) eco/status_edit.tcl eco/status_wires.py eco/status_route.tcl eco/status_final.tcl \
  flow/scan_restitch.tcl))
$(STATUS_BUILD)/final.odb: $(STAMPS)/status_eco.md5
	rm -rf $(STATUS_BUILD)/edit
	mkdir -p $(STATUS_BUILD)/edit
	ln -sfn $(abspath $(FLOW_PLATFORM)) $(STATUS_BUILD)/platform
	$(STATUS_ENV) ECO_LAYERS="$(STATUS_LAYERS)" $(PNR) eco/status_edit.tcl > $(STATUS_BUILD)/edit.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/edit.log; exit 1; }
	@cat $(STATUS_BUILD)/edit/edit.rpt
	$(PYTHON) eco/status_wires.py strip --edited $(STATUS_BUILD)/edit/edited.def \
	  --route-nets $(STATUS_BUILD)/edit/route_nets.txt --cut-pins $(STATUS_BUILD)/edit/cut_pins.txt \
	  --layers "$(STATUS_LAYERS)" --out $(STATUS_BUILD)/edit/stripped.def
	$(STATUS_ENV) ECO_BOTTOM_LAYER=$(STATUS_BOTTOM) ECO_TOP_LAYER=$(STATUS_TOP) $(PNR) eco/status_route.tcl \
	  > $(STATUS_BUILD)/route.log 2>&1 || { tail -20 $(STATUS_BUILD)/route.log; exit 1; }
	@grep -E '^(held nets|route_seconds)|Total wire length|Violations left' $(STATUS_BUILD)/route.log
	$(PYTHON) eco/status_wires.py splice --stripped $(STATUS_BUILD)/edit/stripped.def \
	  --routed $(STATUS_BUILD)/edit/routed.def --route-nets $(STATUS_BUILD)/edit/route_nets.txt \
	  --out $(STATUS_BUILD)/edit/spliced.def
	$(STATUS_ENV) $(PNR) eco/status_final.tcl > $(STATUS_BUILD)/final.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/final.log; exit 1; }
	@cat $(STATUS_BUILD)/eco.rpt

$(STATUS_BUILD)/final.def $(STATUS_BUILD)/final.v $(STATUS_BUILD)/scan_chains.txt: $(STATUS_BUILD)/final.odb ;

# PARASITICS, TIMING AND CLOCKS OF 1.3
$(eval $(call content_stamp,status_extraction,$(STATUS_BUILD)/final.def $(FLOW_PLATFORM)/tech.lef flow/settings.tcl \
  flow/extraction.tcl))
$(STATUS_BUILD)/final.spef: $(STAMPS)/status_extraction.md5
	$(STATUS_ENV) $(EXTRACT) flow/extraction.tcl > $(STATUS_BUILD)/extraction.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/extraction.log; rm -f $@; exit 1; }

$(eval $(call content_stamp,status_timing,$(STATUS_BUILD)/final.odb $(STATUS_BUILD)/final.spef $(LAYOUT_SCRIPTS) \
  flow/final_timing.tcl))
$(STATUS_BUILD)/final_setup_slow.txt: $(STAMPS)/status_timing.md5
	FINAL_CORNER=slow $(STATUS_ENV) $(PNR) flow/final_timing.tcl > $(STATUS_BUILD)/final_timing_slow.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/final_timing_slow.log; rm -f $@; exit 1; }
	@head -4 $(STATUS_BUILD)/final_timing_slow.rpt

$(STATUS_BUILD)/final_hold_fast.txt: $(STAMPS)/status_timing.md5
	FINAL_CORNER=fast $(STATUS_ENV) $(PNR) flow/final_timing.tcl > $(STATUS_BUILD)/final_timing_fast.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/final_timing_fast.log; rm -f $@; exit 1; }
	@head -4 $(STATUS_BUILD)/final_timing_fast.rpt

# The new paths: setup at SS and hold at FF into every input the change joined and out of every
# flop it used, with the clock arrival at both ends.
$(STATUS_BUILD)/eco_paths_slow.txt $(STATUS_BUILD)/eco_paths_fast.txt: $(STATUS_BUILD)/eco_paths_%.txt: \
  $(STAMPS)/status_timing.md5 eco/status_paths.tcl
	FINAL_CORNER=$* $(STATUS_ENV) $(PNR) eco/status_paths.tcl > $(STATUS_BUILD)/eco_paths_$*.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/eco_paths_$*.log; rm -f $@; exit 1; }
	@cat $@

$(eval $(call content_stamp,status_clock,$(STATUS_BUILD)/final.odb $(STATUS_BUILD)/final.spef $(LAYOUT_SCRIPTS) \
  scripts/clock_report.tcl))
$(STATUS_BUILD)/final_clock.rpt: $(STAMPS)/status_clock.md5
	CLOCK_STAGE=final $(STATUS_ENV) $(PNR) scripts/clock_report.tcl > $(STATUS_BUILD)/final_clock.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/final_clock.log; rm -f $@; exit 1; }

# GDS AND PICTURES
$(eval $(call content_stamp,status_gds,$(STATUS_BUILD)/final.def flow/gds.py scripts/check_gds_layers.py))
$(STATUS_BUILD)/final.gds: $(STAMPS)/status_gds.md5
	$(PYTHON) flow/gds.py --def $(STATUS_BUILD)/final.def --platform $(FLOW_PLATFORM) --kit $(FLOW_KIT) \
	  --out $@ > $(STATUS_BUILD)/gds.log 2>&1 || { tail -20 $(STATUS_BUILD)/gds.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py --kit $(FLOW_KIT) $@ || { rm -f $@; exit 1; }

$(eval $(call content_stamp,status_picture,$(STATUS_BUILD)/final.def flow/picture.tcl eco/status_picture.tcl))
$(STATUS_BUILD)/routed.png: $(STAMPS)/status_picture.md5
	PICTURE_STAGE=routed $(STATUS_ENV) $(VIEWER) flow/picture.tcl > $(STATUS_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/routed_picture.log; exit 1; }
	$(STATUS_ENV) $(VIEWER) eco/status_picture.tcl > $(STATUS_BUILD)/eco_picture.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/eco_picture.log; exit 1; }

# HAND-OFF VIEWS OF 1.3
$(eval $(call content_stamp,status_views,$(sort $(STATUS_BUILD)/final.odb $(STATUS_BUILD)/final.spef $(LAYOUT_SCRIPTS) \
  flow/views.tcl constraints/func.sdc constraints/shift.sdc)))
$(STATUS_BUILD)/views/santolina_svr_slow.lib $(STATUS_BUILD)/views/santolina_svr_fast.lib: \
  $(STATUS_BUILD)/views/santolina_svr_%.lib: $(STAMPS)/status_views.md5
	VIEW_CORNER=$* $(STATUS_ENV) $(PNR) flow/views.tcl > $(STATUS_BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/views_$*.log; rm -f $@; exit 1; }

# OWN CHECKS OF 1.3
# The checks that follow sign-off, on the ECO's layout, netlist, views and RTL. The netlist checks
# are called directly, since a make call with RTL_FILES set to the copy would take 1.2's synthesis
# as stale.
STATUS_SIGNOFF_OUT ?= build/signoff/santolina_svr-status
STATUS_CHECKS ?= $(CHECKS_BUILD)/status
status-checks: $(STATUS_BUILD)/final.v status-views
	$(PYTHON) scripts/compare_slack.py --setup $(STATUS_BUILD)/final_setup_slow.txt \
	  --signoff-setup $(STATUS_SIGNOFF_OUT)/timing/func/SS/sta.tsv $(STATUS_SIGNOFF_OUT)/timing/shift/SS/sta.tsv \
	  --hold $(STATUS_BUILD)/final_hold_fast.txt \
	  --signoff-hold $(STATUS_SIGNOFF_OUT)/timing/func/FF/sta.tsv $(STATUS_SIGNOFF_OUT)/timing/shift/FF/sta.tsv
	$(PYTHON) scripts/check_views.py $(STATUS_BUILD) --signoff $(STATUS_SIGNOFF_OUT)
	$(PYTHON) scripts/check_sdc_views.py $(STATUS_BUILD)
	$(MAKE) -o views check-top-read FLOW_BUILD=$(STATUS_BUILD) TOP_READ_OUT=$(STATUS_CHECKS)/top_read
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD) --def $(STATUS_BUILD)/final.def --chain-spread $(STATUS_CHAIN_SPREAD)
	$(PYTHON) scripts/check_vt_mix.py $(STATUS_BUILD)/final.v
	$(MAKE) clock-gating LAST_NETLIST=$(STATUS_BUILD)/final.v
	$(PYTHON) scripts/check_spares.py $(FLOW_BUILD) --def $(STATUS_BUILD)/final.def \
	  --used $(STATUS_BUILD)/edit/spares_used.txt
	$(MAKE) status-equiv
	$(SCAN_SHIFT_CHECK) --netlist $(STATUS_BUILD)/final.v --chains $(STATUS_BUILD)/scan_chains.txt \
	  --files $(STATUS_FILES) $(addprefix --lib ,$(CELL_LIBS)) --plusargs +revision=1 --out $(STATUS_CHECKS)/scan_shift
	$(FOUR_STATE_CHECK) --rtl $(STATUS_FILES) --netlist $(STATUS_BUILD)/final.v $(addprefix --lib ,$(CELL_LIBS)) \
	  --out $(STATUS_CHECKS)/four_state
	$(MAKE) frames-counter frames-wrap random-start FRAMES_COUNTER_RTL=$(STATUS_SRC)/rtl \
	  FRAMES_COUNTER_TB=$(STATUS_SRC)/tests/frames_counter_tb.sv FRAMES_WRAP_FILES=$(STATUS_FILES) \
	  FRAMES_WRAP_BENCH="$(STATUS_WRAP_BENCH)" RTL_FILES=$(STATUS_FILES) \
	  RANDOM_START_BENCH=$(STATUS_SRC)/tb/santolina_svr_tb.sv RANDOM_START_MODEL=$(STATUS_SRC)/model \
	  CHECKS_BUILD=$(STATUS_CHECKS)
	$(MAKE) status-mutants
	$(MAKE) mask-list

status-equiv: $(STATUS_BUILD)/final.v $(STATUS_BUILD)/synth.v
	$(EQUIV_CHECK) --netlist $(STATUS_BUILD)/final.v --stages $(STATUS_BUILD)/stages --files $(STATUS_FILES) \
	  --rename $(STATUS_BUILD)/edit/register_names.txt $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --out $(STATUS_CHECKS)/equiv

STATUS_WRAP_BENCH = $(STATUS_SRC)/model/svr_channel_pkg.sv $(STATUS_SRC)/model/santolina_svr_model.sv \
  $(STATUS_SRC)/tb/santolina_svr_tb.sv

# The bench and design rules of 1.3 on its sources, as CI runs them, and the mutants of the new
# logic against the status checks and the counter unit test.
status-function: $(STATUS_FILES)
	signoff run $(STATUS_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench --out $(STATUS_SIGNOFF_OUT)-function
	$(MAKE) status-mutants

.PHONY: status-mutants
status-mutants: $(STATUS_FILES)
	bash scripts/status_mutants.sh --tree $(STATUS_SRC) --out $(STATUS_CHECKS)/mutants tests/status_mutants/*.patch

# SIGN-OFF OF 1.3
status-signoff: $(STATUS_FILES) $(STATUS_BUILD)/synth.v eco-status status-gds status-views
	signoff run $(STATUS_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) status-checks
