# Santolina-SVR: synthesis, layout, checks and sign-off
include tools/tools.mk

SIGNOFF_CONFIG = signoff/santolina_svr_1600.toml
SIGNOFF_CONFIG_1450 = signoff/santolina_svr.toml
FLOW_BUILD ?= build/santolina_svr

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so a stage that
# depends on stamps is redone when its inputs' content changes, not their dates.
STAMPS = $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:

# The core periods that synthesis and the layout aim at go into every stamp, as the SDC reads them
# from the environment.
define content_stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include flow/flow.mk
include flow/lane_x12.mk
include flow/top_x12.mk

.DEFAULT_GOAL := place
.PHONY: bench mutants function-ci early check-floorplan check-views check-top-read compare-slack vt-mix equiv scan-shift four-state selftest ci signoff \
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

.PHONY: check-spares
SPARES_USED ?=
check-spares: $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_spares.py $(FLOW_BUILD)$(if $(SPARES_USED), --used $(SPARES_USED))

# Each grade's views are held to sign-off of the same layout at that grade, views/ to SIGNOFF_OUT
# (1.6 GHz) and views_1450/ to SIGNOFF_OUT_1450. Without a sign-off run of the layout (CI),
# CHECK_VIEWS_ARGS=--without-signoff reports the flow's period, SPEF total and clk setup of both
# grades and leaves the comparisons with sign-off marked as not made.
SIGNOFF_OUT_1450 ?= build/signoff/santolina_svr
CHECK_VIEWS_ARGS ?= --signoff $(SIGNOFF_OUT)
CHECK_VIEWS_ARGS_1450 ?= $(if $(filter --without-signoff,$(CHECK_VIEWS_ARGS)),--without-signoff,--signoff $(SIGNOFF_OUT_1450))
check-views: views
	$(PYTHON) scripts/check_views.py $(FLOW_BUILD) --period $(CORE_PERIOD_PS) $(CHECK_VIEWS_ARGS)
	$(PYTHON) scripts/check_sdc_views.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_views.py $(FLOW_BUILD) --views $(FLOW_BUILD)/views_1450 --period $(VIEWS_1450_PERIOD_PS) \
	  $(CHECK_VIEWS_ARGS_1450)
	$(PYTHON) scripts/check_sdc_views.py $(FLOW_BUILD) --views $(FLOW_BUILD)/views_1450

# The routed netlist, since repair after placement swaps cells to SLVT too. It is no prerequisite, so
# that the check starts no layout stage.
vt-mix:
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_BUILD)/final.v

# The netlist is no prerequisite, so that a report on final.v starts no layout stage.
.PHONY: clock-gating
clock-gating:
	$(PYTHON) scripts/clock_gating.py $(LAST_NETLIST)

# ECO MASKS
# The GDS files are read as they are, so this target builds nothing and fails on a missing file.
# V0 and M1 are base layers of 1.2 and the stack ends at M7, so MASK_FIXED is held with every
# ECO's own list. The DEF reader writes placement blockages on 26/0 and regions on 27/0, numbers
# that the kit's layer table lacks. They are not masks.
.PHONY: mask-list
PYTHON_EXE ?= /opt/eda/bin/python3
MASK_BASE ?= $(FLOW_BUILD)/final.gds
MASK_ECO ?=
MASK_HELD ?=
MASK_FIXED = V0,M1,V7,M8,V8,M9
MASK_NOT_MASKS = 26/0,27/0
MASK_OUT ?= $(CHECKS_BUILD)/mask_list
mask-list:
	@rm -rf $(MASK_OUT)
	@mkdir -p $(MASK_OUT)
	$(PYTHON_EXE) scripts/mask_list.py --kit $(FLOW_KIT) --base $(MASK_BASE) --eco $(MASK_ECO) \
	  --held $(MASK_FIXED),$(MASK_HELD) --not-masks $(MASK_NOT_MASKS) --out $(MASK_OUT)/report.txt

# NETLIST CHECKS
# LAST_NETLIST is the newest netlist that CI builds, final.v once it runs the router.
LAST_NETLIST ?= $(FLOW_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_BUILD)/final_scan_chains.txt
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
	  $(addprefix --lib ,$(CELL_LIBS)) --plusargs +revision=1 --out $(CHECKS_BUILD)/scan_shift

# The netlist is a prerequisite only when it is simulated, so an RTL-only run starts no layout.
four-state: $(if $(filter netlist,$(FOUR_STATE_DESIGNS)),$(LAST_NETLIST))
	$(FOUR_STATE_CHECK) $(if $(filter rtl,$(FOUR_STATE_DESIGNS)),--rtl $(RTL_FILES)) \
	  $(if $(filter netlist,$(FOUR_STATE_DESIGNS)),--netlist $(LAST_NETLIST) $(addprefix --lib ,$(CELL_LIBS))) \
	  --out $(CHECKS_BUILD)/four_state

# TOP READ
# OpenROAD reads the views as the level above: the abstract placed and routed to in a small top, and
# each timing model in a session of its own with the port budgets at the top ports. A session that
# stops leaves its report missing or cut short, which the judge refuses. On a build made from another
# checkout, run make -o views check-top-read FLOW_BUILD=DIR, so that the layout is not remade.
# Each views folder of TOP_READ_VIEWS is read into the folder of its own name under TOP_READ_OUT.
TOP_READ_VIEWS ?= $(FLOW_BUILD)/views $(FLOW_BUILD)/views_1450
TOP_READ_OUT ?= $(CHECKS_BUILD)/top_read
TOP_READ_TOOL ?= timeout 600 openroad -exit -no_init -threads 4

# $(call top_read,VIEWS,OUT)
define top_read
@mkdir -p $(2)
$(PYTHON) scripts/top_read_netlist.py $(1)/santolina_svr.v $(2)/santolina_svr_top.v
-TOP_READ_VIEWS=$(1) TOP_READ_OUT=$(2) \
  $(TOP_READ_TOOL) scripts/top_read_physical.tcl > $(2)/physical.log 2>&1
-for corner in slow fast; do TOP_READ_VIEWS=$(1) TOP_READ_OUT=$(2) TOP_READ_CORNER=$$corner \
  $(TOP_READ_TOOL) scripts/top_read_timing.tcl > $(2)/timing_$$corner.log 2>&1; done
-$(PYTHON) scripts/check_views.py $(FLOW_BUILD) --views $(1) --without-signoff \
  > $(2)/check_views.txt 2>&1
$(PYTHON) scripts/check_top_read.py $(2) --views $(1)

endef

check-top-read: views
	@rm -rf $(TOP_READ_OUT)
	$(foreach views,$(TOP_READ_VIEWS),$(call top_read,$(views),$(TOP_READ_OUT)/$(notdir $(views))))

selftest:
	bash scripts/selftest.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SLACK CORRELATION
# The flow's final endpoints against sign-off's, setup at SS and hold at FF, in both modes. The flow
# times the layout at its own period, the 1.6 GHz grade.
SIGNOFF_OUT ?= build/signoff/santolina_svr_1600
compare-slack: $(FLOW_BUILD)/final_setup_slow.txt $(FLOW_BUILD)/final_hold_fast.txt
	$(PYTHON) scripts/compare_slack.py --setup $(FLOW_BUILD)/final_setup_slow.txt \
	  --signoff-setup $(SIGNOFF_OUT)/timing/func/SS/sta.tsv $(SIGNOFF_OUT)/timing/shift/SS/sta.tsv \
	  --hold $(FLOW_BUILD)/final_hold_fast.txt \
	  --signoff-hold $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(SIGNOFF_OUT)/timing/shift/FF/sta.tsv

# RTL TESTS
# The FRAMES wrap run of the testbench, too long for sign-off, the unit test of the FRAMES counter
# and its snapshot, and the testbench from random flop and memory values. Each passes only on its
# PASS line.
FRAMES_WRAP_FILES ?= $(RTL_FILES)
FRAMES_WRAP_BENCH = model/svr_channel_pkg.sv model/santolina_svr_model.sv tb/santolina_svr_tb.sv
FRAMES_COUNTER_RTL ?= rtl
FRAMES_COUNTER_TB ?= tests/frames_counter_tb.sv
FRAMES_COUNTER_SOURCES = svr_sync2.sv svr_clock_gate.sv svr_frame_track.sv svr_register_core.sv
CELL_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v

.PHONY: frames-wrap frames-counter random-start

frames-wrap:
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

frames-counter:
	@mkdir -p $(CHECKS_BUILD)/frames_counter
	@printf '%s\n' $(addprefix $(FRAMES_COUNTER_RTL)/,$(FRAMES_COUNTER_SOURCES)) $(CELL_MODELS) \
	  $(FRAMES_COUNTER_TB) > $(CHECKS_BUILD)/frames_counter/files.f
	@start=$$(date +%s); \
	timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/frames_counter/files.f,frames_counter_tb,) \
	  > $(CHECKS_BUILD)/frames_counter/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|FRAMES COUNTER)' $(CHECKS_BUILD)/frames_counter/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^FRAMES COUNTER PASS' $(CHECKS_BUILD)/frames_counter/run.log; then \
	  echo "FAIL: frames counter test, exit $$status (log: $(CHECKS_BUILD)/frames_counter/run.log)"; exit 1; fi; \
	echo "PASS: frames counter test in $$(( $$(date +%s) - start )) s"

RANDOM_START_BENCH ?= tb/santolina_svr_tb.sv
RANDOM_START_MODEL ?= model
random-start:
	$(RANDOM_START_CHECK) --rtl $(RTL_FILES) --bench $(RANDOM_START_BENCH) --model $(RANDOM_START_MODEL) \
	  --out $(CHECKS_BUILD)/random_start

# RING, FRAME BUFFER AND LANE FRONT
# Unit tests of the delay ring against a plain shift register, of the frame buffer's latency, flags
# and SRAM clock gates, and of the lane front against that of release 1.3, and hand-made mutants
# of the three against the three tests. Each test passes only on its PASS line.
DELAY_RING_RTL ?= rtl
DELAY_RING_TB ?= tests/delay_ring_tb.sv
DELAY_RING_SOURCES = svr_clock_gate.sv svr_delay_ring.sv
FRAME_BUFFER_RTL ?= rtl
FRAME_BUFFER_TB ?= tests/frame_buffer_tb.sv
FRAME_BUFFER_SOURCES = svr_clock_gate.sv svr_sram_256x32.sv svr_frame_buffer.sv
LANE_FRONT_RTL ?= rtl
LANE_FRONT_TB ?= tests/lane_front_tb.sv
LANE_FRONT_SOURCES = svr_clock_gate.sv svr_lane_front.sv
LANE_FRONT_BASE ?= $(BASE_1_3)

.PHONY: delay-ring frame-buffer-unit frame-buffer-mutants frame-buffer-mutants-x12 lane-front ring-mutants

delay-ring:
	@mkdir -p $(CHECKS_BUILD)/delay_ring
	@printf '%s\n' $(addprefix $(DELAY_RING_RTL)/,$(DELAY_RING_SOURCES)) $(CELL_MODELS) \
	  $(DELAY_RING_TB) > $(CHECKS_BUILD)/delay_ring/files.f
	@start=$$(date +%s); \
	timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/delay_ring/files.f,delay_ring_tb,) \
	  > $(CHECKS_BUILD)/delay_ring/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|DELAY RING)' $(CHECKS_BUILD)/delay_ring/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^DELAY RING PASS' $(CHECKS_BUILD)/delay_ring/run.log; then \
	  echo "FAIL: delay ring test, exit $$status (log: $(CHECKS_BUILD)/delay_ring/run.log)"; exit 1; fi; \
	echo "PASS: delay ring test in $$(( $$(date +%s) - start )) s"

# FRAME_BUFFER_LANES sets the buffer's lane count in the testbench (6 by default, 12 for the
# twelve-lane derivative), through a define file ahead of the sources.
FRAME_BUFFER_LANES ?= 6
frame-buffer-unit:
	@mkdir -p $(CHECKS_BUILD)/frame_buffer
	@echo '`define FRAME_BUFFER_LANES $(FRAME_BUFFER_LANES)' > $(CHECKS_BUILD)/frame_buffer/lanes.svh
	@printf '%s\n' $(CHECKS_BUILD)/frame_buffer/lanes.svh $(addprefix $(FRAME_BUFFER_RTL)/,$(FRAME_BUFFER_SOURCES)) \
	  $(CELL_MODELS) $(FRAME_BUFFER_TB) > $(CHECKS_BUILD)/frame_buffer/files.f
	@start=$$(date +%s); \
	timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/frame_buffer/files.f,frame_buffer_tb,) \
	  > $(CHECKS_BUILD)/frame_buffer/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|FRAME BUFFER)' $(CHECKS_BUILD)/frame_buffer/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^FRAME BUFFER PASS' $(CHECKS_BUILD)/frame_buffer/run.log; then \
	  echo "FAIL: frame buffer test, exit $$status (log: $(CHECKS_BUILD)/frame_buffer/run.log)"; exit 1; fi; \
	echo "PASS: frame buffer test in $$(( $$(date +%s) - start )) s"

# Mutants of the SRAM clock gating that change no port, only the clock edges, each of which the
# unit test must fail on, with the unchanged design passing first.
frame-buffer-mutants:
	bash scripts/frame_buffer_mutants.sh --out $(CHECKS_BUILD)/frame_buffer_mutants tests/frame_buffer_mutants/*.patch

# The same mutants against the unit test at the twelve-lane derivative's lane count. Two of them are
# the derivative's surviving sign-off mutants: a RAM gate's test enable stuck at 1 and flag group 28's
# write condition inverted.
frame-buffer-mutants-x12:
	FRAME_BUFFER_LANES=12 bash scripts/frame_buffer_mutants.sh --out $(CHECKS_BUILD)/frame_buffer_mutants_x12 \
	  tests/frame_buffer_mutants/*.patch

# The lane front of release 1.3 is taken from its commit at run time, with the module renamed, so
# that no second copy of it stands in rtl/. A clone without that commit cannot run the test.
lane-front:
	@mkdir -p $(CHECKS_BUILD)/lane_front
	@command -v git > /dev/null || { echo "FAIL: lane front test: git not found, and the release 1.3 lane front comes from commit $(LANE_FRONT_BASE)"; exit 1; }
	@git cat-file -e $(LANE_FRONT_BASE):rtl/svr_lane_front.sv 2> /dev/null || { \
	  echo "FAIL: lane front test: commit $(LANE_FRONT_BASE) or its rtl/svr_lane_front.sv is missing from this clone"; exit 1; }
	@git show $(LANE_FRONT_BASE):rtl/svr_lane_front.sv | sed 's/^module svr_lane_front (/module svr_lane_front_1_3 (/' \
	  > $(CHECKS_BUILD)/lane_front/svr_lane_front_1_3.sv
	@grep -q '^module svr_lane_front_1_3 (' $(CHECKS_BUILD)/lane_front/svr_lane_front_1_3.sv || { \
	  echo "FAIL: lane front test: no module svr_lane_front in commit $(LANE_FRONT_BASE)"; exit 1; }
	@printf '%s\n' $(addprefix $(LANE_FRONT_RTL)/,$(LANE_FRONT_SOURCES)) $(CELL_MODELS) \
	  $(CHECKS_BUILD)/lane_front/svr_lane_front_1_3.sv $(LANE_FRONT_TB) > $(CHECKS_BUILD)/lane_front/files.f
	@start=$$(date +%s); \
	timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/lane_front/files.f,lane_front_tb,) \
	  > $(CHECKS_BUILD)/lane_front/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|LANE FRONT)' $(CHECKS_BUILD)/lane_front/run.log | head -30; \
	if [ $$status -ne 0 ] || ! grep -q '^LANE FRONT PASS' $(CHECKS_BUILD)/lane_front/run.log; then \
	  echo "FAIL: lane front test, exit $$status (log: $(CHECKS_BUILD)/lane_front/run.log)"; exit 1; fi; \
	echo "PASS: lane front test in $$(( $$(date +%s) - start )) s"

ring-mutants:
	bash scripts/ring_mutants.sh --out $(CHECKS_BUILD)/ring_mutants --base $(LANE_FRONT_BASE) tests/ring_mutants/*.patch

# LANE COUNTS
# The phase lane and the window against those of release 1.3 at every lane count, taken from the
# commit with their modules renamed, as for the lane front. 1.3's window also gets the rule of the
# specification for windows centred before cycle 0 (scripts/mend_window.py), which the tree's
# window follows and 1.3's did not. The other units they instantiate are unchanged since that
# commit and come from the tree.
LANE_COUNTS_RTL ?= rtl
LANE_COUNTS_TB ?= tests/lane_counts_tb.sv
LANE_COUNTS_SOURCES = svr_clock_gate.sv svr_delay_ring.sv svr_fourth_power.sv svr_cordic_vector.sv \
  svr_cordic_rotate.sv svr_phase_lane.sv svr_window.sv
LANE_COUNTS_UNITS = svr_phase_lane svr_window
LANE_COUNTS_BASE ?= $(BASE_1_3)

.PHONY: lane-counts
lane-counts:
	@mkdir -p $(CHECKS_BUILD)/lane_counts
	@command -v git > /dev/null || { echo "FAIL: lane counts test: git not found, and the release 1.3 units come from commit $(LANE_COUNTS_BASE)"; exit 1; }
	@for unit in $(LANE_COUNTS_UNITS); do \
	  git cat-file -e $(LANE_COUNTS_BASE):rtl/$$unit.sv 2> /dev/null || { \
	    echo "FAIL: lane counts test: commit $(LANE_COUNTS_BASE) or its rtl/$$unit.sv is missing from this clone"; exit 1; }; \
	  git show $(LANE_COUNTS_BASE):rtl/$$unit.sv | sed "s/^module $$unit #(/module $${unit}_1_3 #(/" \
	    > $(CHECKS_BUILD)/lane_counts/$${unit}_1_3.sv; \
	  grep -q "^module $${unit}_1_3 #(" $(CHECKS_BUILD)/lane_counts/$${unit}_1_3.sv || { \
	    echo "FAIL: lane counts test: no module $$unit in commit $(LANE_COUNTS_BASE)"; exit 1; }; \
	done
	@$(PYTHON) scripts/mend_window.py < $(CHECKS_BUILD)/lane_counts/svr_window_1_3.sv \
	  > $(CHECKS_BUILD)/lane_counts/svr_window_1_3.mended || { \
	  echo "FAIL: lane counts test: the window of commit $(LANE_COUNTS_BASE) takes no mend"; exit 1; }
	@mv $(CHECKS_BUILD)/lane_counts/svr_window_1_3.mended $(CHECKS_BUILD)/lane_counts/svr_window_1_3.sv
	@printf '%s\n' $(addprefix $(LANE_COUNTS_RTL)/,$(LANE_COUNTS_SOURCES)) $(CELL_MODELS) \
	  $(addprefix $(CHECKS_BUILD)/lane_counts/,$(addsuffix _1_3.sv,$(LANE_COUNTS_UNITS))) $(LANE_COUNTS_TB) \
	  > $(CHECKS_BUILD)/lane_counts/files.f
	@start=$$(date +%s); \
	timeout 600 $(call SIM_RUN,$(CHECKS_BUILD)/lane_counts/files.f,lane_counts_tb,) \
	  > $(CHECKS_BUILD)/lane_counts/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|NOTE|LANE COUNTS)' $(CHECKS_BUILD)/lane_counts/run.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^LANE COUNTS PASS' $(CHECKS_BUILD)/lane_counts/run.log; then \
	  echo "FAIL: lane counts test, exit $$status (log: $(CHECKS_BUILD)/lane_counts/run.log)"; exit 1; fi; \
	echo "PASS: lane counts test in $$(( $$(date +%s) - start )) s"

# RELEASE EQUIVALENCE
# The RTL of the last release is synthesized unit by unit and proved equal to the RTL of the tree
# wherever a unit keeps its registers. The tree keeps every register of release 1.4 (ce22105), so
# no unit is listed as changed. 1.4's window is first given the specification's rule for windows
# centred before cycle 0 (scripts/mend_window.py), which the tree's follows and 1.4's did not, so
# the proof shows that this is the window's only change. The units of release 1.3 that the unit
# tests above compare with come from the commit that folded its function in.
BASE_1_3 ?= 1865eef
RELEASE_BASE ?= ce22105
RELEASE_CHANGED ?=
RELEASE_MENDS ?= svr_window=scripts/mend_window.py
RELEASE_RTL ?= rtl
RELEASE_UNITS ?=
.PHONY: equiv-release
equiv-release:
	$(EQUIV_RELEASE_CHECK) --base $(RELEASE_BASE) --rtl $(RELEASE_RTL) $(if $(RELEASE_UNITS),--only $(RELEASE_UNITS)) \
	  --changed "$(RELEASE_CHANGED)" $(addprefix --mend ,$(RELEASE_MENDS)) \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --out $(CHECKS_BUILD)/equiv_release

# GLITCH POWER
# The workload on the routed netlist without and with the cell delays of the power corner, and the
# power of each. final.v and final.spef are no prerequisites, so that a finished build is read as it is.
# The runs take the layout's period (1.6 GHz); CORE_PERIOD_PS=689.655 gives the 1.45 GHz grade.
.PHONY: power-glitch
power-glitch:
	bash scripts/power_glitch.sh --build $(FLOW_BUILD) --out $(CHECKS_BUILD)/power_glitch

# RELEASE TABLE
# Figures of two releases side by side, each from its layout build, its sign-off runs at 1.45 and at
# 1.6 GHz and its glitch runs. A speed grade may take several runs that each made some checks (such
# as --only timing and --only power), and a figure that none of them made reads "not run".
RELEASE_BEFORE ?= 1.4
RELEASE_BEFORE_BUILD ?=
RELEASE_BEFORE_SIGNOFF ?=
RELEASE_BEFORE_SIGNOFF_1600 ?=
RELEASE_BEFORE_GLITCH ?=
RELEASE_AFTER ?= 1.5
RELEASE_AFTER_BUILD ?= $(FLOW_BUILD)
RELEASE_AFTER_SIGNOFF ?= build/signoff/santolina_svr
RELEASE_AFTER_SIGNOFF_1600 ?= build/signoff/santolina_svr_1600
RELEASE_AFTER_GLITCH ?=
.PHONY: release-table
release-table:
	$(PYTHON) scripts/release_table.py --out $(CHECKS_BUILD)/release_table.rst \
	  --column $(RELEASE_BEFORE) --build "$(RELEASE_BEFORE_BUILD)" --signoff $(RELEASE_BEFORE_SIGNOFF) \
	  --signoff-1600 $(RELEASE_BEFORE_SIGNOFF_1600) --glitch $(RELEASE_BEFORE_GLITCH) \
	  --column $(RELEASE_AFTER) --build "$(RELEASE_AFTER_BUILD)" --signoff $(RELEASE_AFTER_SIGNOFF) \
	  --signoff-1600 $(RELEASE_AFTER_SIGNOFF_1600) --glitch $(RELEASE_AFTER_GLITCH)
	@echo "release table: $(CHECKS_BUILD)/release_table.rst"

# SIGN-OFF
# Rebuilds the block to GDS and views from the committed files, signs the one layout off at both
# grades, 1.6 GHz and 1.45 GHz, one run after the other, since two side by side ran out of memory
# beside other work, and runs the project's own checks. Each run writes its default folder.
SIGNOFF_JOBS ?= 8
.PHONY: signoff-runs signoff-1600 signoff-1450
signoff-runs: gds views
	$(MAKE) -k signoff-1600 signoff-1450

signoff-1600:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-1450:
	signoff run $(SIGNOFF_CONFIG_1450) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff: signoff-runs
	$(MAKE) compare-slack check-views check-top-read
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_vt_mix.py $(FLOW_BUILD)/final.v
	$(MAKE) clock-gating LAST_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) equiv scan-shift four-state LAST_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) check-spares frames-counter frames-wrap random-start status-mutants
	$(MAKE) delay-ring frame-buffer-unit frame-buffer-mutants lane-front lane-counts ring-mutants equiv-release
	bash scripts/selftest.sh

# SIGN-OFF OF THE TWELVE-LANE DERIVATIVE
# Both levels from the committed files to GDS and views, the lane's whole sign-off and then the top's,
# whose levels check reads the lane's run, and the derivative's own checks across the levels.
.PHONY: signoff-x12 signoff-lane-x12 signoff-top-x12
# The top's run reads the lane's report, and a run empties its folder first, so the lane's run ends
# before the top's starts, even under make -j.
signoff-x12: lane-gds lane-views x12-gds x12-views
	$(MAKE) signoff-lane-x12; status=$$?; $(MAKE) signoff-top-x12 && exit $$status
	$(MAKE) equiv-x12 equiv-lane-x12 equiv-top-x12
	$(MAKE) check-floorplan-x12 flat-timing-x12 flat-clock-x12 ir-sum-x12 vt-mix-x12 clock-gating-x12
	$(MAKE) scan-shift-x12 four-state-x12 power-x12 frame-buffer-mutants-x12
	bash scripts/selftest.sh x12

signoff-lane-x12:
	signoff run signoff/svr_lane_x12.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top-x12:
	signoff run signoff/santolina_svr_x12.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# STATUS MUTANTS
# Hand-made mutants of the REVISION, STOPPED and PILOT_LOST logic, against the status checks of the
# refused run and the counter unit test.
.PHONY: status-mutants
status-mutants:
	bash scripts/status_mutants.sh --out $(CHECKS_BUILD)/status_mutants tests/status_mutants/*.patch

# PICTURES
# The layout pictures in doc/ are the flow's pictures of the routed block, its spare groups, its
# clock wires and its worst setup paths, scaled down and cut to 128 colours so that the repository
# stays small.
.PHONY: doc-pictures
doc-pictures: $(FLOW_BUILD)/routed.png $(FLOW_BUILD)/paths.png
	convert $(FLOW_BUILD)/routed.png -resize 1000x -colors 128 PNG8:doc/layout.png
	convert $(FLOW_BUILD)/spares.png -resize 1000x -colors 128 PNG8:doc/spares.png
	convert $(FLOW_BUILD)/clock.png -resize 1000x -colors 128 PNG8:doc/clock_tree.png
	convert $(FLOW_BUILD)/paths.png -resize 1000x -colors 128 PNG8:doc/worst_paths.png

# The derivative's pictures: the routed top with its lanes, its worst setup paths and the routed lane
.PHONY: doc-pictures-x12
doc-pictures-x12: $(X12_BUILD)/routed.png $(X12_BUILD)/paths.png $(LANE_BUILD)/routed.png
	convert $(X12_BUILD)/routed.png -resize 1000x -colors 128 PNG8:doc/x12_layout.png
	convert $(X12_BUILD)/paths.png -resize 1000x -colors 128 PNG8:doc/x12_worst_paths.png
	convert $(LANE_BUILD)/routed.png -resize 1000x -colors 128 PNG8:doc/lane_x12_layout.png

include flow/checks_x12.mk
include flow/checks_flat_x12.mk
