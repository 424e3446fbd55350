# ECO: FRAMES WIDENED TO 32 BITS
# Included by the top makefile after flow/flow.mk. Release 1.0's sources stay as they are: the
# patch is applied to a copy under the ECO's build folder, and the ECO script edits the rebuilt
# 1.0 final database. Every stage writes into FRAMES_BUILD and reads 1.0 from FLOW_BUILD.
FRAMES_BUILD ?= build/frames
FRAMES_SRC = $(FRAMES_BUILD)/src
FRAMES_PATCH = eco/frames_32.patch
FRAMES_CONFIG = signoff/santolina_svr_frames.toml
FRAMES_FILES = $(FRAMES_SRC)/files.f
FRAMES_ENV = FLOW_BUILD=$(FRAMES_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) ECO_START=$(FLOW_BUILD)

.PHONY: frames-src frames-synth eco-frames frames-gds frames-views

frames-src: $(FRAMES_FILES)
frames-synth: $(FRAMES_BUILD)/synth.v
eco-frames: $(FRAMES_BUILD)/final.odb $(FRAMES_BUILD)/final_clock.rpt
frames-gds: $(FRAMES_BUILD)/final.gds $(FRAMES_BUILD)/routed.png
frames-views: $(FRAMES_BUILD)/final.gds $(FRAMES_BUILD)/views/santolina_svr_slow.lib \
  $(FRAMES_BUILD)/views/santolina_svr_fast.lib

# PATCHED SOURCES
# A copy of rtl/ and tb/ with the patch applied, its file list, and the design description of
# the ECO's sign-off with its paths moved to the copy.
# The sources of 1.0 are named here, since checks of the ECO set RTL_FILES to the copy.
BASE_FILES = rtl/files.f
BASE_SOURCES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(BASE_FILES) 2>/dev/null)
$(eval $(call content_stamp,frames_src,$(FRAMES_PATCH) design.json $(BASE_FILES) $(BASE_SOURCES) \
  $(wildcard tb/*.sv)))
$(FRAMES_FILES): $(STAMPS)/frames_src.md5
	rm -rf $(FRAMES_SRC)
	mkdir -p $(FRAMES_SRC)
	cp -r rtl tb $(FRAMES_SRC)/
	patch -s -p1 -d $(FRAMES_SRC) < $(FRAMES_PATCH)
	sed -e 's|^rtl/|$(FRAMES_SRC)/rtl/|' $(BASE_FILES) > $(FRAMES_FILES)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda p: "$(FRAMES_SRC)/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open("$(FRAMES_BUILD)/design.json", "w"), indent=2)'

FRAMES_SOURCES = $(patsubst rtl/%,$(FRAMES_SRC)/rtl/%,$(BASE_SOURCES))
$(FRAMES_SOURCES) $(FRAMES_BUILD)/design.json: $(FRAMES_FILES) ;

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence and of its sign-off; the layout does not use it.
$(eval $(call content_stamp,frames_synth,$(FRAMES_FILES) $(FRAMES_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPTS)))
$(FRAMES_BUILD)/synth.v: $(STAMPS)/frames_synth.md5
	$(SYNTH) $(FRAMES_BUILD) $(FRAMES_FILES) $(FLOW_SDC) > $(FRAMES_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/synth.log; exit 1; }
	@cat $(FRAMES_BUILD)/synth_area.rpt

# ECO ON THE 1.0 FINAL DATABASE
$(eval $(call content_stamp,frames_eco,$(FLOW_BUILD)/final.odb $(LAYOUT_SCRIPTS) eco/frames_32.tcl \
  flow/scan_restitch.tcl))
$(FRAMES_BUILD)/final.odb: $(STAMPS)/frames_eco.md5
	mkdir -p $(FRAMES_BUILD)
	ln -sfn $(abspath $(FLOW_PLATFORM)) $(FRAMES_BUILD)/platform
	$(FRAMES_ENV) $(PNR) eco/frames_32.tcl > $(FRAMES_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/eco.log; exit 1; }
	@grep -v -E '^(Startpoint|Endpoint)' $(FRAMES_BUILD)/eco.rpt | sed -n '1,/^Design area/p'

$(FRAMES_BUILD)/final.def $(FRAMES_BUILD)/final.v $(FRAMES_BUILD)/final.spef \
  $(FRAMES_BUILD)/scan_chains.txt: $(FRAMES_BUILD)/final.odb ;

$(eval $(call content_stamp,frames_clock,$(FRAMES_BUILD)/final.odb $(FRAMES_BUILD)/final.spef \
  $(LAYOUT_SCRIPTS) scripts/clock_report.tcl))
$(FRAMES_BUILD)/final_clock.rpt: $(STAMPS)/frames_clock.md5
	CLOCK_STAGE=final $(FRAMES_ENV) $(PNR) scripts/clock_report.tcl > $(FRAMES_BUILD)/final_clock.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/final_clock.log; rm -f $@; exit 1; }

# GDS AND PICTURE
$(eval $(call content_stamp,frames_gds,$(FRAMES_BUILD)/final.def flow/gds.py scripts/check_gds_layers.py))
$(FRAMES_BUILD)/final.gds: $(STAMPS)/frames_gds.md5
	$(PYTHON) flow/gds.py --def $(FRAMES_BUILD)/final.def --platform $(FLOW_PLATFORM) --kit $(FLOW_KIT) \
	  --out $@ > $(FRAMES_BUILD)/gds.log 2>&1 || { tail -20 $(FRAMES_BUILD)/gds.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py --kit $(FLOW_KIT) $@ || { rm -f $@; exit 1; }

$(eval $(call content_stamp,frames_picture,$(FRAMES_BUILD)/final.def flow/picture.tcl))
$(FRAMES_BUILD)/routed.png: $(STAMPS)/frames_picture.md5
	PICTURE_STAGE=routed $(FRAMES_ENV) $(VIEWER) flow/picture.tcl > $(FRAMES_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/routed_picture.log; exit 1; }
	PICTURE_STAGE=eco $(FRAMES_ENV) $(VIEWER) flow/picture.tcl > $(FRAMES_BUILD)/eco_picture.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/eco_picture.log; exit 1; }

# HAND-OFF VIEWS OF RELEASE 1.1
$(eval $(call content_stamp,frames_views,$(sort $(FRAMES_BUILD)/final.odb $(LAYOUT_SCRIPTS) flow/views.tcl \
  constraints/func.sdc constraints/shift.sdc)))
$(FRAMES_BUILD)/views/santolina_svr_slow.lib $(FRAMES_BUILD)/views/santolina_svr_fast.lib: \
  $(FRAMES_BUILD)/views/santolina_svr_%.lib: $(STAMPS)/frames_views.md5
	VIEW_CORNER=$* $(FRAMES_ENV) $(PNR) flow/views.tcl > $(FRAMES_BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(FRAMES_BUILD)/views_$*.log; rm -f $@; exit 1; }

# OWN CHECKS OF THE ECO
# The checks that follow sign-off on 1.0, run on the ECO's layout, netlist, views and patched RTL.
# The floorplan check holds the ECO's final DEF to 1.0's floorplan. The netlist checks are called
# directly, since a make call with RTL_FILES set to the copy would take 1.0's synthesis as stale.
FRAMES_SIGNOFF_OUT ?= build/signoff/santolina_svr-frames
FRAMES_CHECKS ?= build/checks/frames
.PHONY: frames-checks
frames-checks: $(FRAMES_BUILD)/final.v frames-views
	$(PYTHON) scripts/compare_slack.py --setup $(FRAMES_BUILD)/final_setup_slow.txt \
	  --signoff-setup $(FRAMES_SIGNOFF_OUT)/timing/func/SS/sta.tsv $(FRAMES_SIGNOFF_OUT)/timing/shift/SS/sta.tsv \
	  --hold $(FRAMES_BUILD)/final_hold_fast.txt \
	  --signoff-hold $(FRAMES_SIGNOFF_OUT)/timing/func/FF/sta.tsv $(FRAMES_SIGNOFF_OUT)/timing/shift/FF/sta.tsv
	$(PYTHON) scripts/check_views.py $(FRAMES_BUILD)
	$(PYTHON) scripts/check_sdc_views.py $(FRAMES_BUILD)
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD) --def $(FRAMES_BUILD)/final.def
	$(PYTHON) scripts/check_vt_mix.py $(FRAMES_BUILD)/final.v
	$(MAKE) clock-gating LAST_NETLIST=$(FRAMES_BUILD)/final.v
	$(MAKE) frames-equiv
	$(SCAN_SHIFT_CHECK) --netlist $(FRAMES_BUILD)/final.v --chains $(FRAMES_BUILD)/scan_chains.txt \
	  --files $(FRAMES_FILES) $(addprefix --lib ,$(CELL_LIBS)) --out $(FRAMES_CHECKS)/scan_shift
	$(FOUR_STATE_CHECK) --rtl $(FRAMES_FILES) --netlist $(FRAMES_BUILD)/final.v $(addprefix --lib ,$(CELL_LIBS)) \
	  --out $(FRAMES_CHECKS)/four_state
	$(MAKE) frames-counter frames-wrap

.PHONY: frames-equiv frames-function
frames-equiv: $(FRAMES_BUILD)/final.v $(FRAMES_BUILD)/synth.v
	$(EQUIV_CHECK) --netlist $(FRAMES_BUILD)/final.v --stages $(FRAMES_BUILD)/stages --files $(FRAMES_FILES) \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --out $(FRAMES_CHECKS)/equiv

# The ECO's bench and design rules on the patched sources, as CI runs them.
frames-function: $(FRAMES_FILES)
	signoff run $(FRAMES_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench
	$(MAKE) frames-counter

# BENCH RUNS OF THE ECO
# The FRAMES wrap run of the patched testbench, which is too long for sign-off, and the unit test
# of the counter and its snapshot. Both run on the patched RTL unless FRAMES_WRAP_FILES or
# FRAMES_COUNTER_RTL names another, and pass only on their PASS line.
FRAMES_WRAP_FILES ?= $(FRAMES_FILES)
FRAMES_WRAP_BENCH = model/svr_channel_pkg.sv model/santolina_svr_model.sv $(FRAMES_SRC)/tb/santolina_svr_tb.sv
FRAMES_COUNTER_RTL ?= $(FRAMES_SRC)/rtl
FRAMES_COUNTER_SOURCES = svr_sync2.sv svr_clock_gate.sv svr_frame_track.sv svr_register_core.sv
CELL_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v

.PHONY: frames-wrap frames-counter

frames-wrap: $(FRAMES_FILES)
	@mkdir -p $(CHECKS_BUILD)/frames_wrap
	@{ sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' $(FRAMES_WRAP_FILES); printf '%s\n' $(CELL_MODELS) $(FRAMES_WRAP_BENCH); } \
	  > $(CHECKS_BUILD)/frames_wrap/files.f
	@start=$$(date +%s); \
	timeout 1800 $(call SIM_RUN,$(CHECKS_BUILD)/frames_wrap/files.f,santolina_svr_tb,+test=frames_wrap) \
	  > $(CHECKS_BUILD)/frames_wrap/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|SUMMARY|FIGURE cycles|BENCH)' $(CHECKS_BUILD)/frames_wrap/run.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(CHECKS_BUILD)/frames_wrap/run.log \
	  || grep -q '^BENCH FAIL' $(CHECKS_BUILD)/frames_wrap/run.log; then \
	  echo "FAIL: frames_wrap run, exit $$status (log: $(CHECKS_BUILD)/frames_wrap/run.log)"; exit 1; fi; \
	echo "PASS: frames_wrap run in $$(( $$(date +%s) - start )) s"

frames-counter: $(FRAMES_FILES)
	@mkdir -p $(CHECKS_BUILD)/frames_counter
	@printf '%s\n' $(addprefix $(FRAMES_COUNTER_RTL)/,$(FRAMES_COUNTER_SOURCES)) $(CELL_MODELS) \
	  tests/frames_counter_tb.sv > $(CHECKS_BUILD)/frames_counter/files.f
	@timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/frames_counter/files.f,frames_counter_tb,) \
	  > $(CHECKS_BUILD)/frames_counter/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|FRAMES COUNTER)' $(CHECKS_BUILD)/frames_counter/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^FRAMES COUNTER PASS' $(CHECKS_BUILD)/frames_counter/run.log; then \
	  echo "FAIL: frames counter test, exit $$status (log: $(CHECKS_BUILD)/frames_counter/run.log)"; exit 1; fi
