# TWELVE-LANE TOP
# Layout stages of santolina_svr_x12 with its twelve lanes as hardened blocks. Included by the top
# makefile after flow/flow.mk. The lane's views come from the lane's own build, and each stage
# depends on a content stamp of its inputs, lane views included, under build/santolina_svr_x12.
X12_BUILD ?= build/santolina_svr_x12
X12_PLATFORM ?= $(X12_BUILD)/platform
X12_RTL_FILES ?= rtl/files_x12.f
X12_SDC ?= constraints/func.sdc
X12_PERIOD_PS ?= 689.655
X12_STAMPS = $(X12_BUILD)/stamps

X12_LANE_BUILD ?= build/svr_lane_x12
X12_LANE_VIEWS ?= $(X12_LANE_BUILD)/views
X12_LANE_LEF ?= $(X12_LANE_VIEWS)/svr_lane_x12.lef
X12_LANE_LIB_SLOW ?= $(X12_LANE_VIEWS)/svr_lane_x12_slow.lib
X12_LANE_LIB_FAST ?= $(X12_LANE_VIEWS)/svr_lane_x12_fast.lib
X12_LANE_GDS ?= $(X12_LANE_BUILD)/final.gds
X12_LANE_CHAINS ?= $(X12_LANE_VIEWS)/scan_chains.txt
X12_LANE_FILES = $(X12_LANE_LEF) $(X12_LANE_LIB_SLOW) $(X12_LANE_LIB_FAST) $(X12_LANE_CHAINS)
X12_SPARE_PLAN = flow/x12/spares.txt

X12_RTL_SOURCES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(X12_RTL_FILES) 2>/dev/null)
X12_SCRIPTS = flow/settings.tcl flow/x12/settings.tcl $(PNR_HOOKS) $(X12_HOOKS) $(X12_SDC) $(X12_LANE_FILES)
X12_ENV = PNR_HOOKS=$(X12_HOOKS) FLOW_BUILD=$(X12_BUILD) FLOW_PLATFORM=$(X12_PLATFORM) FLOW_SDC=$(X12_SDC) CORE_PERIOD_PS=$(X12_PERIOD_PS) \
  X12_LANE_LEF=$(X12_LANE_LEF) X12_LANE_LIB_SLOW=$(X12_LANE_LIB_SLOW) X12_LANE_LIB_FAST=$(X12_LANE_LIB_FAST) \
  X12_LANE_CHAINS=$(X12_LANE_CHAINS)

# $(call x12_timed,STAGE,COMMAND): runs a stage's command into STAGE.log and adds its wall time to
# stage.times. A failed stage leaves no target.
x12_timed = start=$$(date +%s); $(2) > $(X12_BUILD)/$(1).log 2>&1 || { tail -20 $(X12_BUILD)/$(1).log; rm -f $@; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(X12_BUILD)/stage.times

# $(call x12_stamp,NAME,INPUTS): a stamp rewritten only when the checksum of its inputs changes
define x12_stamp
$(X12_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(X12_STAMPS)
	@{ md5sum $(2); echo "X12_PERIOD_PS=$(X12_PERIOD_PS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: x12-synth x12-floorplan x12-place x12-cts x12-route x12-eco x12-gds x12-views x12-check-spares

x12-synth: $(X12_BUILD)/synth.v
x12-floorplan: $(X12_BUILD)/floorplan.odb
x12-place: $(X12_BUILD)/placed.odb $(X12_BUILD)/placed.png
x12-cts: $(X12_BUILD)/cts.odb
x12-route: $(X12_BUILD)/route.odb
x12-eco: $(X12_BUILD)/final.odb $(X12_BUILD)/final_setup_slow.txt $(X12_BUILD)/final_hold_fast.txt
x12-gds: $(X12_BUILD)/final.gds $(X12_BUILD)/routed.png
x12-views: $(X12_BUILD)/views/santolina_svr_x12_slow.lib $(X12_BUILD)/views/santolina_svr_x12_fast.lib

# Spare groups of the top against their plan, on the final DEF where it exists
x12-check-spares: $(X12_BUILD)/placed.def
	$(PYTHON) scripts/check_spares.py $(X12_BUILD) --plan $(X12_SPARE_PLAN)

# PLATFORM AND SYNTHESIS
# The lanes are read as boxes, and their own views stand in for them from the floorplan on. The
# platform is made after synthesis, which left no platform folder beside its netlist when both
# ran at once. The lane's abstract joins the platform's LEFs, so that the spare check reads every
# master.
$(eval $(call x12_stamp,platform,flow/make_platform.py scripts/check_layers.py $(X12_LANE_LEF)))
$(X12_PLATFORM)/tech.lef: $(X12_STAMPS)/platform.md5 | $(X12_BUILD)/synth.v
	$(PYTHON) flow/make_platform.py --kit $(FLOW_KIT) --out $(X12_PLATFORM)
	$(PYTHON) scripts/check_layers.py $(X12_PLATFORM)
	cp $(X12_LANE_LEF) $(X12_PLATFORM)/

$(eval $(call x12_stamp,synth,$(X12_RTL_FILES) $(X12_RTL_SOURCES) $(X12_SDC) $(SYNTH_SCRIPTS)))
$(X12_BUILD)/synth.v: $(X12_STAMPS)/synth.md5
	mkdir -p $(X12_BUILD)
	@rm -f $(X12_BUILD)/stage.times
	@$(call x12_timed,synth,CORE_PERIOD_PS=$(X12_PERIOD_PS) SYNTH_TOP=santolina_svr_x12 SYNTH_BLACKBOX=svr_lane_x12 \
	  $(SYNTH) $(X12_BUILD) $(X12_RTL_FILES) $(X12_SDC))
	@cat $(X12_BUILD)/synth_area.rpt

# FLOORPLAN AND PLACEMENT
$(eval $(call x12_stamp,floorplan,$(X12_BUILD)/synth.v $(X12_PLATFORM)/tech.lef $(X12_SCRIPTS) \
  flow/x12/floorplan.tcl flow/x12/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl flow/spares.tcl $(X12_SPARE_PLAN) \
  constraints/pins_west_x12.txt constraints/pins_east_x12.txt))
$(X12_BUILD)/floorplan.odb: $(X12_STAMPS)/floorplan.md5 $(X12_PLATFORM)/tech.lef
	@$(call x12_timed,floorplan,$(X12_ENV) $(PNR) flow/x12/floorplan.tcl)
	@grep -E '^(lanes|die|core|utilization|region|channel|band|sram_columns|spine|tracker|rows|spare)' $(X12_BUILD)/floorplan.rpt

$(eval $(call x12_stamp,place,$(X12_BUILD)/floorplan.odb $(X12_SCRIPTS) flow/x12/place.tcl flow/x12/scan_stitch.tcl))
$(X12_BUILD)/placed.odb: $(X12_STAMPS)/place.md5
	@$(call x12_timed,place,$(X12_ENV) $(PNR) flow/x12/place.tcl)
	@cat $(X12_BUILD)/place.rpt

$(X12_BUILD)/placed.def $(X12_BUILD)/placed.v $(X12_BUILD)/scan_chains.txt: $(X12_BUILD)/placed.odb ;

$(eval $(call x12_stamp,picture,$(X12_BUILD)/placed.odb flow/x12/picture.tcl))
$(X12_BUILD)/placed.png: $(X12_STAMPS)/picture.md5
	$(X12_ENV) $(VIEWER) flow/x12/picture.tcl > $(X12_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(X12_BUILD)/picture.log; exit 1; }

# CLOCK TREE
$(eval $(call x12_stamp,cts,$(X12_BUILD)/placed.odb $(X12_SCRIPTS) flow/x12/cts.tcl))
$(X12_BUILD)/cts.odb: $(X12_STAMPS)/cts.md5
	@$(call x12_timed,cts,$(X12_ENV) $(PNR) flow/x12/cts.tcl)
	@grep -v -E '^(Startpoint|Endpoint)' $(X12_BUILD)/cts.rpt | sed -n '1,/^Design area/p'

# ROUTING
$(eval $(call x12_stamp,route,$(X12_BUILD)/cts.odb $(X12_SCRIPTS) flow/x12/route.tcl))
$(X12_BUILD)/route.odb: $(X12_STAMPS)/route.md5
	@$(call x12_timed,route,$(X12_ENV) $(PNR) flow/x12/route.tcl)
	@grep -v -E '^(Startpoint|Endpoint)' $(X12_BUILD)/route.rpt | sed -n '1,/^Design area/p'

# ECO ON THE ROUTED DATABASE
$(eval $(call x12_stamp,eco,$(X12_BUILD)/route.odb $(X12_SCRIPTS) flow/x12/eco.tcl))
$(X12_BUILD)/final.odb: $(X12_STAMPS)/eco.md5
	@$(call x12_timed,eco,$(X12_ENV) $(PNR) flow/x12/eco.tcl)
	@grep -v -E '^(Startpoint|Endpoint)' $(X12_BUILD)/eco.rpt | sed -n '1,/^Design area/p'

$(X12_BUILD)/final.def $(X12_BUILD)/final.v $(X12_BUILD)/final_scan_chains.txt: $(X12_BUILD)/final.odb ;

# FINAL PARASITICS AND TIMING
# Extracted as sign-off extracts them, in the open extractor, and each corner timed in a session of its own.
$(eval $(call x12_stamp,extraction,$(X12_BUILD)/final.def $(X12_PLATFORM)/tech.lef $(X12_LANE_LEF) \
  flow/settings.tcl flow/x12/settings.tcl flow/x12/extraction.tcl))
$(X12_BUILD)/final.spef: $(X12_STAMPS)/extraction.md5
	@$(call x12_timed,extraction,$(X12_ENV) $(EXTRACT) flow/x12/extraction.tcl)

$(eval $(call x12_stamp,final_timing,$(X12_BUILD)/final.odb $(X12_BUILD)/final.spef $(X12_SCRIPTS) \
  flow/x12/final_timing.tcl))
$(X12_BUILD)/final_setup_slow.txt $(X12_BUILD)/final_hold_fast.txt: $(X12_BUILD)/final_%.txt: $(X12_STAMPS)/final_timing.md5
	@$(call x12_timed,final_timing_$*,$(X12_ENV) FINAL_CORNER=$(lastword $(subst _, ,$*)) $(PNR) flow/x12/final_timing.tcl)
	@head -4 $(X12_BUILD)/final_timing_$(lastword $(subst _, ,$*)).rpt

# GDS
# The routed top with the kit's cells and twelve copies of the lane's layout; the SRAM stays the
# kit's black box.
$(eval $(call x12_stamp,gds,$(X12_BUILD)/final.def $(X12_LANE_LEF) $(X12_LANE_GDS) flow/gds.py flow/x12/gds.py \
  scripts/check_gds_layers.py))
$(X12_BUILD)/final.gds: $(X12_STAMPS)/gds.md5
	@$(call x12_timed,gds,$(PYTHON) flow/x12/gds.py --def $(X12_BUILD)/final.def --platform $(X12_PLATFORM) \
	  --kit $(FLOW_KIT) --block $(X12_LANE_LEF) $(X12_LANE_GDS) --top santolina_svr_x12 --out $@)
	@tail -1 $(X12_BUILD)/gds.log
	$(PYTHON) scripts/check_gds_layers.py --kit $(FLOW_KIT) $@ || { rm -f $@; exit 1; }

$(eval $(call x12_stamp,routed_picture,$(X12_BUILD)/final.def flow/x12/picture.tcl))
$(X12_BUILD)/routed.png: $(X12_STAMPS)/routed_picture.md5
	$(X12_ENV) PICTURE_STAGE=routed $(VIEWER) flow/x12/picture.tcl > $(X12_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(X12_BUILD)/routed_picture.log; exit 1; }

# The 20 worst setup paths at SS over the routed top, listed in paths.txt
$(eval $(call x12_stamp,paths_picture,$(X12_BUILD)/final.def $(X12_BUILD)/final.spef $(X12_LANE_LIB_SLOW) \
  $(X12_SDC) flow/x12/picture.tcl))
$(X12_BUILD)/paths.png: $(X12_STAMPS)/paths_picture.md5
	$(X12_ENV) PICTURE_STAGE=paths $(VIEWER) flow/x12/picture.tcl > $(X12_BUILD)/paths_picture.log 2>&1 \
	  || { tail -20 $(X12_BUILD)/paths_picture.log; exit 1; }

$(X12_BUILD)/paths.txt: $(X12_BUILD)/paths.png ;

# HAND-OFF VIEWS
# Abstract, timing model of each corner, netlist, parasitics and constraints at 689.655 ps, one
# corner a session.
X12_VIEWS = $(X12_BUILD)/views
$(eval $(call x12_stamp,views,$(sort $(X12_BUILD)/final.odb $(X12_BUILD)/final.spef $(X12_SCRIPTS) \
  flow/x12/views.tcl constraints/func.sdc constraints/shift.sdc)))
$(X12_VIEWS)/santolina_svr_x12_slow.lib $(X12_VIEWS)/santolina_svr_x12_fast.lib: $(X12_VIEWS)/santolina_svr_x12_%.lib: \
  $(X12_STAMPS)/views.md5
	@$(call x12_timed,views_$*,$(X12_ENV) VIEWS_NAME=views VIEW_CORNER=$* $(PNR) flow/x12/views.tcl)
