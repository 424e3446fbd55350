# LAYOUT STAGES
# Included by the top makefile after tools/tools.mk. Each stage is redone when its input stage
# or one of its scripts changes.
FLOW_BUILD ?= build/santolina_svr
FLOW_PLATFORM ?= $(FLOW_BUILD)/platform
FLOW_KIT ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= rtl/files.f
FLOW_SDC ?= constraints/func.sdc
export FLOW_BUILD FLOW_PLATFORM FLOW_KIT FLOW_SDC

RTL_SOURCES := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_FILES) 2>/dev/null)
LAYOUT_SCRIPTS = flow/settings.tcl $(PNR_HOOKS)

.PHONY: platform synth floorplan place

platform: $(FLOW_PLATFORM)/tech.lef
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.png

$(FLOW_PLATFORM)/tech.lef: flow/make_platform.py scripts/check_layers.py
	$(PYTHON) flow/make_platform.py --kit $(FLOW_KIT) --out $(FLOW_PLATFORM)
	$(PYTHON) scripts/check_layers.py $(FLOW_PLATFORM)

$(FLOW_BUILD)/synth.v: $(RTL_FILES) $(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPTS)
	mkdir -p $(FLOW_BUILD)
	$(SYNTH) $(FLOW_BUILD) $(RTL_FILES) $(FLOW_SDC) > $(FLOW_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/synth_area.rpt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_PLATFORM)/tech.lef $(FLOW_SDC) $(LAYOUT_SCRIPTS) \
    flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(PNR) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan.log; exit 1; }
	@grep -E '^(die|core|utilization|region|channel|lane_channel)' $(FLOW_BUILD)/floorplan.rpt

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_SDC) $(LAYOUT_SCRIPTS) \
    flow/place.tcl flow/scan_stitch.tcl
	$(PNR) flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place.log; exit 1; }
	@cat $(FLOW_BUILD)/place.rpt

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.odb flow/picture.tcl
	$(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
