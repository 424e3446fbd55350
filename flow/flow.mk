# LAYOUT STAGES
# Included by the top makefile after tools/tools.mk. Each stage depends on a content stamp of its
# inputs (content_stamp of the top makefile), so it is redone when the content of its input stage
# or of one of its scripts changes, and not when only a date moves.
FLOW_BUILD ?= build/santolina_svr
FLOW_PLATFORM ?= $(FLOW_BUILD)/platform
FLOW_KIT ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= rtl/files.f
FLOW_SDC ?= constraints/func.sdc
# The layout closes at the 1.6 GHz grade, and the same layout is signed off at 1.45 GHz too.
# Synthesis aims at the 1.45 GHz period, because its delay estimate runs about 90 ps long against
# the routed layout's: aimed at 625 ps it added 3.1% of cell area that repair did not need, and
# the floorplan rose to 59.0% and its worst region to 61.9% (runs/speed_grade.rst).
CORE_PERIOD_PS ?= 625
SYNTH_PERIOD_PS ?= 689.655
export FLOW_BUILD FLOW_PLATFORM FLOW_KIT FLOW_SDC CORE_PERIOD_PS

RTL_SOURCES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_FILES) 2>/dev/null)
LAYOUT_SCRIPTS = flow/settings.tcl $(PNR_HOOKS) $(FLOW_SDC)

.PHONY: platform synth floorplan place cts route eco gds

platform: $(FLOW_PLATFORM)/tech.lef
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.png
cts: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts_clock.rpt
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_clock.rpt $(FLOW_BUILD)/final_setup_slow.txt \
  $(FLOW_BUILD)/final_hold_fast.txt
gds: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/routed.png $(FLOW_BUILD)/paths.png $(FLOW_BUILD)/final_clock.rpt

# PLATFORM AND SYNTHESIS
$(eval $(call content_stamp,platform,flow/make_platform.py scripts/check_layers.py))
$(FLOW_PLATFORM)/tech.lef: $(STAMPS)/platform.md5
	$(PYTHON) flow/make_platform.py --kit $(FLOW_KIT) --out $(FLOW_PLATFORM)
	$(PYTHON) scripts/check_layers.py $(FLOW_PLATFORM)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPTS) tools/tools.mk))
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.md5
	mkdir -p $(FLOW_BUILD)
	CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH_MAIN) $(FLOW_BUILD) $(RTL_FILES) $(FLOW_SDC) > $(FLOW_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/synth_area.rpt

# FLOORPLAN AND PLACEMENT
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/synth.v $(FLOW_PLATFORM)/tech.lef $(LAYOUT_SCRIPTS) \
  flow/floorplan.tcl flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl flow/spares.tcl flow/spares.txt \
  constraints/pins_west.txt constraints/pins_east.txt))
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(PNR) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan.log; exit 1; }
	@grep -E '^(lanes|die|core|utilization|region|channel|lane_channel|sram_columns|spare)' $(FLOW_BUILD)/floorplan.rpt

$(eval $(call content_stamp,place,$(FLOW_BUILD)/floorplan.odb $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl))
$(FLOW_BUILD)/placed.odb: $(STAMPS)/place.md5
	$(PNR) flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place.log; exit 1; }
	@cat $(FLOW_BUILD)/place.rpt

$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/placed.odb ;

$(eval $(call content_stamp,picture,$(FLOW_BUILD)/placed.odb flow/picture.tcl))
$(FLOW_BUILD)/placed.png: $(STAMPS)/picture.md5
	$(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# CLOCK TREE
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/placed.odb $(LAYOUT_SCRIPTS) flow/cts.tcl flow/scan_restitch.tcl))
$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.md5
	$(PNR) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/cts.log; exit 1; }
	@cat $(FLOW_BUILD)/cts.rpt

# A clock report that fails is removed, so that the next call runs it again.
$(eval $(call content_stamp,cts_clock,$(FLOW_BUILD)/cts.odb $(LAYOUT_SCRIPTS) scripts/clock_report.tcl))
$(FLOW_BUILD)/cts_clock.rpt: $(STAMPS)/cts_clock.md5
	CLOCK_STAGE=cts $(PNR) scripts/clock_report.tcl > $(FLOW_BUILD)/cts_clock.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/cts_clock.log; rm -f $@; exit 1; }

# ROUTING
$(eval $(call content_stamp,route,$(FLOW_BUILD)/cts.odb $(LAYOUT_SCRIPTS) flow/route.tcl))
$(FLOW_BUILD)/route.odb: $(STAMPS)/route.md5
	$(PNR) flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route.log; exit 1; }
	@cat $(FLOW_BUILD)/route.rpt

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/route.odb ;

# ECO ON THE ROUTED DATABASE
# Repair on extracted wires, fill and the final database (flow/eco.tcl).
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/route.odb $(LAYOUT_SCRIPTS) flow/eco.tcl))
$(FLOW_BUILD)/final.odb: $(STAMPS)/eco.md5
	$(PNR) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	@grep -v -E '^(Startpoint|Endpoint)' $(FLOW_BUILD)/eco.rpt | sed -n '1,/^Design area/p'

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_scan_chains.txt: $(FLOW_BUILD)/final.odb ;

# FINAL PARASITICS AND TIMING
# The final SPEF is extracted as sign-off extracts it, in the open extractor (flow/extraction.tcl),
# and each corner is timed in a session of its own (flow/final_timing.tcl).
EXTRACT ?= openroad -exit -no_init -threads 4
$(eval $(call content_stamp,extraction,$(FLOW_BUILD)/final.def $(FLOW_PLATFORM)/tech.lef flow/settings.tcl \
  flow/extraction.tcl))
$(FLOW_BUILD)/final.spef: $(STAMPS)/extraction.md5
	$(EXTRACT) flow/extraction.tcl > $(FLOW_BUILD)/extraction.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/extraction.log; rm -f $@; exit 1; }

$(eval $(call content_stamp,final_timing,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(LAYOUT_SCRIPTS) \
  flow/final_timing.tcl))
$(FLOW_BUILD)/final_setup_slow.txt: $(STAMPS)/final_timing.md5
	FINAL_CORNER=slow $(PNR) flow/final_timing.tcl > $(FLOW_BUILD)/final_timing_slow.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final_timing_slow.log; rm -f $@; exit 1; }
	@head -4 $(FLOW_BUILD)/final_timing_slow.rpt

$(FLOW_BUILD)/final_hold_fast.txt: $(STAMPS)/final_timing.md5
	FINAL_CORNER=fast $(PNR) flow/final_timing.tcl > $(FLOW_BUILD)/final_timing_fast.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final_timing_fast.log; rm -f $@; exit 1; }
	@head -4 $(FLOW_BUILD)/final_timing_fast.rpt

$(eval $(call content_stamp,final_clock,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(LAYOUT_SCRIPTS) \
  scripts/clock_report.tcl))
$(FLOW_BUILD)/final_clock.rpt: $(STAMPS)/final_clock.md5
	CLOCK_STAGE=final $(PNR) scripts/clock_report.tcl > $(FLOW_BUILD)/final_clock.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final_clock.log; rm -f $@; exit 1; }

# GDS
$(eval $(call content_stamp,gds,$(FLOW_BUILD)/final.def flow/gds.py scripts/check_gds_layers.py))
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.md5
	$(PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def --platform $(FLOW_PLATFORM) --kit $(FLOW_KIT) \
	  --out $@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py --kit $(FLOW_KIT) $@ || { rm -f $@; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, timing model of each corner, netlist, parasitics and constraints, all from the
# final database. The slow session also writes the abstract, the netlist and the constraints.
# views/ is timed and constrained at the layout's period and views_1450/ at 1.45 GHz.
VIEWS = $(FLOW_BUILD)/views
VIEWS_1450 = $(FLOW_BUILD)/views_1450
VIEWS_1450_PERIOD_PS = 689.655
VIEW_INPUTS = $(sort $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(LAYOUT_SCRIPTS) flow/views.tcl \
  constraints/func.sdc constraints/shift.sdc)
.PHONY: views
views: $(FLOW_BUILD)/final.gds $(VIEWS)/santolina_svr_slow.lib $(VIEWS)/santolina_svr_fast.lib \
  $(VIEWS_1450)/santolina_svr_slow.lib $(VIEWS_1450)/santolina_svr_fast.lib

$(eval $(call content_stamp,views,$(VIEW_INPUTS)))
$(VIEWS)/santolina_svr_slow.lib $(VIEWS)/santolina_svr_fast.lib: $(VIEWS)/santolina_svr_%.lib: $(STAMPS)/views.md5
	VIEWS_NAME=views VIEW_CORNER=$* $(PNR) flow/views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/views_$*.log; rm -f $@; exit 1; }

# content_stamp writes the period it sees when it is called, so the 1.45 GHz stamp is called with
# its own period in place of the layout's.
$(let CORE_PERIOD_PS,$(VIEWS_1450_PERIOD_PS),$(eval $(call content_stamp,views_1450,$(VIEW_INPUTS))))
$(VIEWS_1450)/santolina_svr_slow.lib $(VIEWS_1450)/santolina_svr_fast.lib: $(VIEWS_1450)/santolina_svr_%.lib: \
  $(STAMPS)/views_1450.md5
	CORE_PERIOD_PS=$(VIEWS_1450_PERIOD_PS) VIEWS_NAME=views_1450 VIEW_CORNER=$* $(PNR) flow/views.tcl \
	  > $(FLOW_BUILD)/views_1450_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/views_1450_$*.log; rm -f $@; exit 1; }

$(VIEWS)/santolina_svr_slow.spef $(VIEWS)/santolina_svr_fast.spef: $(VIEWS)/santolina_svr_%.spef: \
  $(VIEWS)/santolina_svr_%.lib ;
$(VIEWS)/santolina_svr.lef $(VIEWS)/santolina_svr.v $(VIEWS)/santolina_svr_func.sdc \
  $(VIEWS)/santolina_svr_shift.sdc: $(VIEWS)/santolina_svr_slow.lib ;
$(VIEWS_1450)/santolina_svr_slow.spef $(VIEWS_1450)/santolina_svr_fast.spef: $(VIEWS_1450)/santolina_svr_%.spef: \
  $(VIEWS_1450)/santolina_svr_%.lib ;
$(VIEWS_1450)/santolina_svr.lef $(VIEWS_1450)/santolina_svr.v $(VIEWS_1450)/santolina_svr_func.sdc \
  $(VIEWS_1450)/santolina_svr_shift.sdc: $(VIEWS_1450)/santolina_svr_slow.lib ;

# PICTURE OF THE ROUTED BLOCK
$(eval $(call content_stamp,routed_picture,$(FLOW_BUILD)/final.def flow/picture.tcl))
$(FLOW_BUILD)/routed.png: $(STAMPS)/routed_picture.md5
	PICTURE_STAGE=routed $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/routed_picture.log; exit 1; }
	PICTURE_STAGE=spares $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/spares_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/spares_picture.log; exit 1; }
	PICTURE_STAGE=clock $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/clock_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/clock_picture.log; exit 1; }

# PICTURE OF THE WORST SETUP PATHS
# The slow corner timed on the final extraction, with the 20 worst paths listed in paths.txt.
$(eval $(call content_stamp,paths_picture,$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef $(FLOW_SDC) \
  flow/picture.tcl))
$(FLOW_BUILD)/paths.png: $(STAMPS)/paths_picture.md5
	PICTURE_STAGE=paths $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/paths_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/paths_picture.log; exit 1; }

$(FLOW_BUILD)/paths.txt: $(FLOW_BUILD)/paths.png ;
