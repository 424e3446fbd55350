# LANE BLOCK
# The hardened lane svr_lane_x12 of the twelve-lane derivative, from RTL to GDS and views, in a build folder of
# its own. Included by the top makefile after tools/tools.mk and flow/flow.mk, whose content_stamp it uses with
# the lane's own stamp folder and period.
include tools/lane_tools.mk

LANE_BUILD ?= build/svr_lane_x12
LANE_PLATFORM ?= $(LANE_BUILD)/platform
LANE_KIT ?= /opt/orfs/flow/platforms/asap7
LANE_RTL_FILES ?= rtl/files_lane_x12.f
LANE_SDC ?= constraints/lane_x12_func.sdc
LANE_PERIOD_PS ?= 689.655
LANE_THREADS ?= 6
LANE_HOOKS ?= tools/pnr_hooks_lane.tcl
LANE_STAMPS = $(LANE_BUILD)/stamps
LANE_VIEWS = $(LANE_BUILD)/views

LANE_RTL_SOURCES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(LANE_RTL_FILES) 2>/dev/null)
LANE_SCRIPTS = flow/settings.tcl flow/lane/settings.tcl $(LANE_HOOKS) $(LANE_SDC)

# Every layout step runs with the lane's folders, constraints, period and hooks in place of the main line's.
LANE_ENV = FLOW_BUILD=$(LANE_BUILD) FLOW_PLATFORM=$(LANE_PLATFORM) FLOW_KIT=$(LANE_KIT) FLOW_SDC=$(LANE_SDC) \
  CORE_PERIOD_PS=$(LANE_PERIOD_PS) PNR_HOOKS=$(LANE_HOOKS) LANE_THREADS=$(LANE_THREADS)

# $(call lane_stamp,NAME,INPUTS) is content_stamp in the lane's stamp folder at the lane's period
lane_stamp = $(let STAMPS CORE_PERIOD_PS SYNTH_PERIOD_PS,$(LANE_STAMPS) $(LANE_PERIOD_PS) $(LANE_PERIOD_PS),\
  $(eval $(call content_stamp,$(1),$(2))))

.PHONY: lane-platform lane-synth lane-floorplan lane-abstract lane-place lane-cts lane-route lane-eco lane-gds \
  lane-views lane-share

lane-platform: $(LANE_PLATFORM)/tech.lef
lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-abstract: $(LANE_BUILD)/floorplan_views/svr_lane_x12.lef
lane-place: $(LANE_BUILD)/placed.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb
lane-eco: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final_setup_slow.txt $(LANE_BUILD)/final_hold_fast.txt
lane-gds: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final_setup_slow.txt $(LANE_BUILD)/final_hold_fast.txt \
  $(LANE_BUILD)/routed.png
lane-views: $(LANE_BUILD)/final.gds $(LANE_VIEWS)/svr_lane_x12_slow.lib $(LANE_VIEWS)/svr_lane_x12_fast.lib \
  $(LANE_VIEWS)/svr_lane_x12_typical.lib $(LANE_VIEWS)/svr_lane_x12.gds

# PLATFORM AND SYNTHESIS
$(call lane_stamp,platform,flow/make_platform.py scripts/check_layers.py)
$(LANE_PLATFORM)/tech.lef: $(LANE_STAMPS)/platform.md5
	$(PYTHON) flow/make_platform.py --kit $(LANE_KIT) --out $(LANE_PLATFORM)
	$(PYTHON) scripts/check_layers.py $(LANE_PLATFORM)

$(call lane_stamp,synth,$(LANE_RTL_FILES) $(LANE_RTL_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPTS) tools/synth_lane.tcl)
$(LANE_BUILD)/synth.v: $(LANE_STAMPS)/synth.md5
	mkdir -p $(LANE_BUILD)
	CORE_PERIOD_PS=$(LANE_PERIOD_PS) SYNTH_TOP=svr_lane_x12 LANE_THREADS=$(LANE_THREADS) \
	  $(SYNTH_LANE) $(LANE_BUILD) $(LANE_RTL_FILES) $(LANE_SDC) > $(LANE_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/synth.log; exit 1; }
	@cat $(LANE_BUILD)/synth_area.rpt

# FLOORPLAN
$(call lane_stamp,floorplan,$(LANE_BUILD)/synth.v $(LANE_PLATFORM)/tech.lef $(LANE_SCRIPTS) flow/lane/floorplan.tcl \
  flow/lane/pdn.tcl flow/scan_swap.tcl flow/spares.tcl flow/lane/spares.txt)
$(LANE_BUILD)/floorplan.odb: $(LANE_STAMPS)/floorplan.md5
	$(LANE_ENV) $(PNR) flow/lane/floorplan.tcl > $(LANE_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/floorplan.log; exit 1; }
	@cat $(LANE_BUILD)/floorplan.rpt

# The first abstract, from the floorplan, for the top to start with: pins and straps as they will stay, and
# every layer from M1 to M5 closed over the interior.
$(call lane_stamp,floorplan_abstract,$(LANE_BUILD)/floorplan.odb $(LANE_SCRIPTS) flow/lane/abstract.tcl \
  flow/lane/early_abstract.tcl)
$(LANE_BUILD)/floorplan_views/svr_lane_x12.lef: $(LANE_STAMPS)/floorplan_abstract.md5
	$(LANE_ENV) $(PNR) flow/lane/early_abstract.tcl > $(LANE_BUILD)/floorplan_abstract.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/floorplan_abstract.log; rm -f $@; exit 1; }

# PLACEMENT
$(call lane_stamp,place,$(LANE_BUILD)/floorplan.odb $(LANE_SCRIPTS) flow/lane/place.tcl flow/lane/scan_stitch.tcl)
$(LANE_BUILD)/placed.odb: $(LANE_STAMPS)/place.md5
	$(LANE_ENV) $(PNR) flow/lane/place.tcl > $(LANE_BUILD)/place.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/place.log; exit 1; }
	@cat $(LANE_BUILD)/place.rpt

$(LANE_BUILD)/placed.def $(LANE_BUILD)/placed.v: $(LANE_BUILD)/placed.odb ;

# CLOCK TREE
$(call lane_stamp,cts,$(LANE_BUILD)/placed.odb $(LANE_SCRIPTS) flow/lane/cts.tcl)
$(LANE_BUILD)/cts.odb: $(LANE_STAMPS)/cts.md5
	$(LANE_ENV) $(PNR) flow/lane/cts.tcl > $(LANE_BUILD)/cts.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/cts.log; exit 1; }
	@grep -v -E '^(Startpoint|Endpoint)' $(LANE_BUILD)/cts.rpt | sed -n '1,/^Design area/p'

# ROUTING
$(call lane_stamp,route,$(LANE_BUILD)/cts.odb $(LANE_SCRIPTS) flow/lane/route.tcl)
$(LANE_BUILD)/route.odb: $(LANE_STAMPS)/route.md5
	$(LANE_ENV) $(PNR) flow/lane/route.tcl > $(LANE_BUILD)/route.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/route.log; exit 1; }
	@cat $(LANE_BUILD)/route.rpt

# ECO ON THE ROUTED DATABASE
$(call lane_stamp,eco,$(LANE_BUILD)/route.odb $(LANE_SCRIPTS) flow/lane/eco.tcl)
$(LANE_BUILD)/final.odb: $(LANE_STAMPS)/eco.md5
	$(LANE_ENV) $(PNR) flow/lane/eco.tcl > $(LANE_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/eco.log; exit 1; }
	@sed -n '1,/^Design area/p' $(LANE_BUILD)/eco.rpt

$(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final_scan_chains.txt: $(LANE_BUILD)/final.odb ;

# FINAL PARASITICS AND TIMING
# The main line's extraction serves unchanged, in the open extractor, and each corner is timed in a
# session of its own.
$(call lane_stamp,extraction,$(LANE_BUILD)/final.def $(LANE_PLATFORM)/tech.lef flow/settings.tcl flow/extraction.tcl)
$(LANE_BUILD)/final.spef: $(LANE_STAMPS)/extraction.md5
	$(LANE_ENV) $(EXTRACT) flow/extraction.tcl > $(LANE_BUILD)/extraction.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/extraction.log; rm -f $@; exit 1; }

$(call lane_stamp,final_timing,$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SCRIPTS) flow/lane/final_timing.tcl)
$(LANE_BUILD)/final_setup_slow.txt: $(LANE_STAMPS)/final_timing.md5
	$(LANE_ENV) FINAL_CORNER=slow $(PNR) flow/lane/final_timing.tcl > $(LANE_BUILD)/final_timing_slow.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/final_timing_slow.log; rm -f $@; exit 1; }
	@head -5 $(LANE_BUILD)/final_timing_slow.rpt

$(LANE_BUILD)/final_hold_fast.txt: $(LANE_STAMPS)/final_timing.md5
	$(LANE_ENV) FINAL_CORNER=fast $(PNR) flow/lane/final_timing.tcl > $(LANE_BUILD)/final_timing_fast.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/final_timing_fast.log; rm -f $@; exit 1; }
	@head -5 $(LANE_BUILD)/final_timing_fast.rpt

# GDS
# Nothing may stand on V5 or above, which belong to the top.
$(call lane_stamp,gds,$(LANE_BUILD)/final.def flow/gds.py flow/lane/gds.py scripts/check_gds_layers.py \
  scripts/check_lane_gds_layers.py)
$(LANE_BUILD)/final.gds: $(LANE_STAMPS)/gds.md5
	$(PYTHON) flow/lane/gds.py --def $(LANE_BUILD)/final.def --platform $(LANE_PLATFORM) --kit $(LANE_KIT) \
	  --out $@ > $(LANE_BUILD)/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/gds.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/check_lane_gds_layers.py --kit $(LANE_KIT) $@ || { rm -f $@; exit 1; }

# Picture of the routed lane
$(call lane_stamp,routed_picture,$(LANE_BUILD)/final.def flow/lane/picture.tcl)
$(LANE_BUILD)/routed.png: $(LANE_STAMPS)/routed_picture.md5
	$(LANE_ENV) $(VIEWER) flow/lane/picture.tcl > $(LANE_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/routed_picture.log; exit 1; }

# HAND-OFF VIEWS
# Timing model, parasitics of each corner, abstract, netlist and chain order, all from the final database.
# The slow session also writes the abstract and the netlist.
LANE_VIEW_INPUTS = $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SCRIPTS) flow/lane/views.tcl \
  flow/lane/abstract.tcl
$(call lane_stamp,views,$(LANE_VIEW_INPUTS))
$(LANE_VIEWS)/svr_lane_x12_slow.lib $(LANE_VIEWS)/svr_lane_x12_fast.lib $(LANE_VIEWS)/svr_lane_x12_typical.lib: \
  $(LANE_VIEWS)/svr_lane_x12_%.lib: $(LANE_STAMPS)/views.md5
	$(LANE_ENV) VIEW_CORNER=$* $(PNR) flow/lane/views.tcl > $(LANE_BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/views_$*.log; rm -f $@; exit 1; }
	@cat $(LANE_BUILD)/views_$*.rpt

$(LANE_VIEWS)/svr_lane_x12_slow.spef $(LANE_VIEWS)/svr_lane_x12_fast.spef $(LANE_VIEWS)/svr_lane_x12_typical.spef: \
  $(LANE_VIEWS)/svr_lane_x12_%.spef: $(LANE_VIEWS)/svr_lane_x12_%.lib ;

# The GDS of the routed lane beside its views, for the top's merge and sign-off
$(LANE_VIEWS)/svr_lane_x12.gds: $(LANE_BUILD)/final.gds
	cp $< $@
$(LANE_VIEWS)/svr_lane_x12.lef $(LANE_VIEWS)/svr_lane_x12.v $(LANE_VIEWS)/scan_chains.txt: \
  $(LANE_VIEWS)/svr_lane_x12_slow.lib ;

# HAND-OFF FOLDER
# Copies the views to the folder that the top reads, LANE_SHARE=DIR.
LANE_SHARE ?=
lane-share: lane-views
	@test -n "$(LANE_SHARE)" || { echo "lane-share: give LANE_SHARE=DIR"; exit 1; }
	mkdir -p $(LANE_SHARE)
	cp $(LANE_VIEWS)/svr_lane_x12.lef $(LANE_VIEWS)/svr_lane_x12_slow.lib $(LANE_VIEWS)/svr_lane_x12_fast.lib \
	  $(LANE_VIEWS)/svr_lane_x12.v $(LANE_VIEWS)/svr_lane_x12_slow.spef $(LANE_VIEWS)/svr_lane_x12_fast.spef \
	  $(LANE_SHARE)/
	cp $(LANE_BUILD)/final.gds $(LANE_SHARE)/svr_lane_x12.gds
	cp $(LANE_VIEWS)/scan_chains.txt $(LANE_SHARE)/scan_chain.txt
