# CHECKS ACROSS THE LEVELS OF THE TWELVE-LANE TOP
# Included by the top makefile after tools/tools.mk and flow/flow.mk. Sign-off times each level
# against its own views, so these read both levels' final netlists, parasitics and sign-off folders
# together. The builds are read as they are, so no target here starts a layout stage.
FLAT_TOP_BUILD ?= build/santolina_svr_x12
FLAT_LANE_BUILD ?= build/svr_lane_x12
FLAT_TOP_SIGNOFF ?= build/signoff/santolina_svr_x12
FLAT_LANE_SIGNOFF ?= build/signoff/svr_lane_x12
FLAT_OUT ?= build/checks/flat_x12
FLAT_PERIOD_PS ?= 689.655
FLAT_LANES ?= 12

FLAT_TOP_NETLIST ?= $(FLAT_TOP_BUILD)/final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_BUILD)/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_BUILD)/final.spef
FLAT_LANE_SPEF ?= $(FLAT_LANE_BUILD)/final.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_LANE_SPEF_slow ?= $(FLAT_LANE_SPEF)
FLAT_LANE_SPEF_fast ?= $(FLAT_LANE_SPEF)
FLAT_SDC_func ?= constraints/func.sdc
FLAT_SDC_shift ?= constraints/shift.sdc
FLAT_LANE_SDC_func ?= constraints/lane_x12_func.sdc
FLAT_LANE_SDC_shift ?= constraints/lane_x12_shift.sdc

# FLAT_PARASITICS=none times the synthesized netlists with ideal clocks, and the judge then
# accepts reports without parasitics. Every other run needs both levels' SPEF.
FLAT_PARASITICS ?= extracted
FLAT_JUDGE_ARGS = --lanes $(FLAT_LANES)$(if $(filter none,$(FLAT_PARASITICS)), --unextracted)

# $(call flat_env,CORNER)
flat_env = FLOW_BUILD=$(FLAT_OUT) FLOW_PLATFORM=$(FLAT_OUT) FLOW_SDC=$(FLAT_SDC_func) \
  CORE_PERIOD_PS=$(FLAT_PERIOD_PS) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CORNER=$(1) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(1))

.PHONY: flat-timing-x12 flat-clock-x12 ir-sum-x12 vt-mix-x12 clock-gating-x12

# $(call flat_timing_session,MODE,CORNER) and $(call flat_clock_session,CORNER). A session that
# stops leaves its report missing, which the judge refuses, so the judge runs after a failed session.
define flat_timing_session
@rm -f $(FLAT_OUT)/flat_$(1)_$(2).rpt
-$(call flat_env,$(2)) FLAT_MODE=$(1) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_LANE_SDC=$(FLAT_LANE_SDC_$(1)) \
  FLAT_REPORT=$(FLAT_OUT)/flat_$(1)_$(2).rpt timeout 1800 $(PNR) flow/flat_timing_x12.tcl \
  > $(FLAT_OUT)/flat_$(1)_$(2).log 2>&1 || { tail -5 $(FLAT_OUT)/flat_$(1)_$(2).log; exit 1; }

endef

define flat_clock_session
@rm -f $(FLAT_OUT)/flat_clock_$(1).rpt
-$(call flat_env,$(1)) FLAT_SDC=$(FLAT_SDC_func) FLAT_REPORT=$(FLAT_OUT)/flat_clock_$(1).rpt \
  timeout 1800 $(PNR) flow/flat_clock_x12.tcl > $(FLAT_OUT)/flat_clock_$(1).log 2>&1 \
  || { tail -5 $(FLAT_OUT)/flat_clock_$(1).log; exit 1; }

endef

flat-timing-x12:
	@mkdir -p $(FLAT_OUT)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_timing_session,$(mode),$(corner))))
	$(PYTHON) scripts/check_flat_x12.py timing --reports $(FLAT_OUT) $(FLAT_JUDGE_ARGS) \
	  $(if $(wildcard $(FLAT_TOP_SIGNOFF)/report.json),--top-signoff $(FLAT_TOP_SIGNOFF)) \
	  $(if $(wildcard $(FLAT_LANE_SIGNOFF)/report.json),--lane-signoff $(FLAT_LANE_SIGNOFF))

flat-clock-x12:
	@mkdir -p $(FLAT_OUT)
	$(foreach corner,slow fast,$(call flat_clock_session,$(corner)))
	$(PYTHON) scripts/check_flat_x12.py clock --reports $(FLAT_OUT) $(FLAT_JUDGE_ARGS)

# IR DROP PER LANE COPY
# The top's drop at each copy's supply pins and the lane's own worst drop, from the ir folders of
# both sign-off runs.
ir-sum-x12:
	$(PYTHON) scripts/ir_sum_x12.py --top-ir $(FLAT_TOP_SIGNOFF)/ir --lane-ir $(FLAT_LANE_SIGNOFF)/ir \
	  --lanes $(FLAT_LANES)

# THRESHOLDS AND CLOCK GATING OVER BOTH LEVELS
# Each lane copy counts with the lane's own final netlist.
vt-mix-x12:
	$(PYTHON) scripts/check_vt_mix.py $(FLAT_TOP_NETLIST) --block svr_lane_x12=$(FLAT_LANE_NETLIST)

clock-gating-x12:
	$(PYTHON) scripts/clock_gating.py $(FLAT_TOP_NETLIST) --block svr_lane_x12=$(FLAT_LANE_NETLIST)
