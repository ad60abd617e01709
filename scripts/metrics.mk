# ==============================================================================
# metrics.mk
# Clock, area, threshold, scan and reset metrics
# ==============================================================================

TOP       ?= typhoon_cst
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
RTL       ?= rtl/typhoon_pkg.sv $(filter-out rtl/typhoon_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME

# The scripts are run in place, so Python keeps no compiled copies beside them.
export PYTHONDONTWRITEBYTECODE := 1

# The simulator's command lines come with the tool settings, which the
# Makefile has read already.
METRICS_TOOL_MK ?= tools/tools.mk
ifndef simulate_four_state
-include $(METRICS_TOOL_MK)
endif

# The router's command line of the metric sessions
METRICS_SESSION_MK ?= tools/metrics.mk
ifndef metrics_session
-include $(METRICS_SESSION_MK)
endif

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The tree and hold figures need a clock-tree or routed DEF; the placed
# database stands in for utilization, threshold mix and scan until then.
METRICS_DIR          ?= $(BUILD)/metrics
METRICS_SDC          ?= constraints/func.sdc
METRICS_DEF          ?= $(BUILD)/place/$(TOP).def
METRICS_TREE_DEF     ?= $(BUILD)/route/$(TOP).def
METRICS_UTIL_DEF     ?= $(BUILD)/floorplan/$(TOP).def
METRICS_NETLIST      ?= $(BUILD)/place/$(TOP).v
METRICS_SPEF_SS      ?=
METRICS_SPEF_TT      ?=
METRICS_SPEF_FF      ?=
METRICS_CORNERS      := SS TT FF

METRICS_KIT          := $(FLOW_HOME)/platforms/asap7
METRICS_CELL_MODELS  := $(METRICS_KIT)/verilog/stdcell
METRICS_MODEL_FILES   = $(sort $(wildcard $(METRICS_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))
METRICS_MACRO_MODELS := macros/fakeregfile_64x64.sv macros/fakeram_256x64.sv
METRICS_LIBS          = $(sort $(wildcard $(METRICS_KIT)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
                        $(METRICS_KIT)/lib/NLDM/fakeregfile_64x64.lib $(METRICS_KIT)/lib/NLDM/fakeram_256x64.lib

METRICS_TARGETS      := metrics-skew metrics-util metrics-hold metrics-vt metrics-chains \
                        metrics-scan-sim reset-x reset-x-netlist

# Release 3.0 also counts its register clock gates.
ifeq ($(RELEASE),3.0)
METRICS_TARGETS      += metrics-gates
endif

# Tool chatter is left in the logs; the tables and verdicts are shown.
metrics_show = grep -v -E '$(METRICS_CHATTER)' $(1) || true

.PHONY: metrics metrics-selftest metrics-simulator metrics-router metrics-netlist metrics-gates $(METRICS_TARGETS) \
        $(addprefix metrics-skew-,$(METRICS_CORNERS)) metrics-scan-skew $(addprefix metrics-scan-skew-,$(METRICS_CORNERS))

metrics-router:
	@$(if $(value metrics_session),true,{ echo "FAIL metrics: no router command line in $(METRICS_SESSION_MK)"; exit 2; })

# ------------------------------------------------------------------------------
# All metrics
# ------------------------------------------------------------------------------

# Every metric runs, whatever the others give.
metrics:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/results.txt
	@for target in $(METRICS_TARGETS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    echo "PASS $$target" >> $(METRICS_DIR)/results.txt; \
	  else \
	    echo "FAIL $$target" >> $(METRICS_DIR)/results.txt; \
	  fi; \
	done
	@cat $(METRICS_DIR)/results.txt
	@! grep -q '^FAIL' $(METRICS_DIR)/results.txt

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

define metrics_skew_corner
metrics-skew-$(1): metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_TREE_DEF) METRICS_SDC=$(METRICS_SDC) METRICS_CORNER=$(1) \
	  METRICS_SPEF=$(METRICS_SPEF_$(1)) $$(call metrics_session,scripts/metrics/skew.tcl) \
	  > $(METRICS_DIR)/skew_$(1).log 2>&1; \
	  status=$$$$?; $(call metrics_show,$(METRICS_DIR)/skew_$(1).log); exit $$$$status
endef

$(foreach corner,$(METRICS_CORNERS),$(eval $(call metrics_skew_corner,$(corner))))

# The corners run side by side, one session each.
metrics-skew:
	@mkdir -p $(METRICS_DIR)
	@status=0; pids=""; \
	for corner in $(METRICS_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metrics-skew-$$corner \
	    > $(METRICS_DIR)/skew_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(addprefix $(METRICS_DIR)/skew_,$(addsuffix .out,$(METRICS_CORNERS))); \
	exit $$status

# scan_clk spread over the four trees in scan shift, judged at each corner
METRICS_SHIFT_SDC ?= constraints/scan_shift.sdc

define metrics_scan_skew_corner
metrics-scan-skew-$(1): metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_TREE_DEF) METRICS_SDC=$(METRICS_SHIFT_SDC) METRICS_CORNER=$(1) METRICS_SCAN_SKEW=1 \
	  METRICS_SPEF=$(METRICS_SPEF_$(1)) $$(call metrics_session,scripts/metrics/skew.tcl) \
	  > $(METRICS_DIR)/scan_skew_$(1).log 2>&1; \
	  status=$$$$?; $(call metrics_show,$(METRICS_DIR)/scan_skew_$(1).log); exit $$$$status
endef

$(foreach corner,$(METRICS_CORNERS),$(eval $(call metrics_scan_skew_corner,$(corner))))

metrics-scan-skew:
	@mkdir -p $(METRICS_DIR)
	@status=0; pids=""; \
	for corner in $(METRICS_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metrics-scan-skew-$$corner \
	    > $(METRICS_DIR)/scan_skew_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(addprefix $(METRICS_DIR)/scan_skew_,$(addsuffix .out,$(METRICS_CORNERS))); \
	exit $$status

metrics-hold: metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_TREE_DEF) METRICS_SDC=$(METRICS_SDC) \
	  $(call metrics_session,scripts/metrics/hold.tcl) > $(METRICS_DIR)/hold.log 2>&1; \
	  status=$$?; $(call metrics_show,$(METRICS_DIR)/hold.log); exit $$status

# Register clock gates and the registers behind them, by clock and unit
metrics-gates: metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_TREE_DEF) METRICS_SDC=$(METRICS_SDC) \
	  $(call metrics_session,scripts/metrics/clock_gates.tcl) > $(METRICS_DIR)/gates.log 2>&1; \
	  status=$$?; $(call metrics_show,$(METRICS_DIR)/gates.log); exit $$status

# ------------------------------------------------------------------------------
# Area and threshold mix
# ------------------------------------------------------------------------------

metrics-util: metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_UTIL_DEF) $(call metrics_session,scripts/metrics/util.tcl) \
	  > $(METRICS_DIR)/util.log 2>&1; \
	  status=$$?; $(call metrics_show,$(METRICS_DIR)/util.log); exit $$status

metrics-vt:
	@$(PYTHON) scripts/metrics/vt.py $(METRICS_DEF)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Netlist of a layout that comes as DEF alone, for the scan and reset runs
# (METRICS_NETLIST=$(METRICS_DIR)/$(TOP).v)
metrics-netlist: metrics-router
	@mkdir -p $(METRICS_DIR)
	@METRICS_DEF=$(METRICS_TREE_DEF) METRICS_NETLIST=$(METRICS_DIR)/$(TOP).v \
	  $(call metrics_session,scripts/metrics/netlist.tcl) > $(METRICS_DIR)/netlist.log 2>&1; \
	  status=$$?; $(call metrics_show,$(METRICS_DIR)/netlist.log); exit $$status

metrics-chains:
	@mkdir -p $(METRICS_DIR)
	@$(PYTHON) scripts/metrics/chains.py $(METRICS_NETLIST) $(METRICS_LIBS)

# File list of a netlist run: $(1) folder of the run-time models, $(2) bench
define metrics_netlist_files
{ grep -F '$(METRICS_CELL_MODELS)/' $(1)/models.f | while read model; do \
    echo "$(call simulator_library,$$model)"; done; \
  grep -v -F '$(METRICS_CELL_MODELS)/' $(1)/models.f; \
  printf '%s\n' $(METRICS_MACRO_MODELS) $(2); }
endef

METRICS_SCAN_DIR := $(METRICS_DIR)/scan_sim

# The shift runs on the traced lengths even where balance fails (exit 1);
# a chain that cannot be traced (exit 2) stops it.
metrics-scan-sim: metrics-simulator
	@mkdir -p $(METRICS_SCAN_DIR)
	@rm -f $(METRICS_SCAN_DIR)/chains.mem $(METRICS_SCAN_DIR)/run.log
	@$(PYTHON) scripts/metrics/chains.py $(METRICS_NETLIST) $(METRICS_LIBS) \
	  --write $(METRICS_SCAN_DIR)/chains.mem > $(METRICS_SCAN_DIR)/chains.log; \
	  test $$? -le 1 || { cat $(METRICS_SCAN_DIR)/chains.log; exit 2; }
	@$(PYTHON) scripts/metrics/sim_models.py $(METRICS_NETLIST) $(METRICS_CELL_MODELS) $(METRICS_SCAN_DIR)/models
	@$(call metrics_netlist_files,$(METRICS_SCAN_DIR)/models,scripts/metrics/scan_shift_tb.sv) \
	  > $(METRICS_SCAN_DIR)/scan_shift.f
	@$(call simulate_netlist_four_state,$(METRICS_SCAN_DIR)/scan_shift.f,scan_shift_tb,$(METRICS_SCAN_DIR)/run.log, \
	  +chains=$(abspath $(METRICS_SCAN_DIR)/chains.mem)); \
	  $(PYTHON) scripts/metrics/scan_sim.py $(METRICS_SCAN_DIR)/run.log $$?

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

METRICS_RESET_DIR    := $(METRICS_DIR)/reset_x

# $(1) file list, $(2) log
define metrics_reset
	@$(call simulate_four_state,$(1),reset_x_tb,$(2)); status=$$?; \
	  grep 'reset-x' $(2); \
	  test $$status -eq 0 && grep -q '^PASS reset-x' $(2)
endef

define metrics_netlist_reset
	@$(call simulate_netlist_four_state,$(1),reset_x_tb,$(2)); status=$$?; \
	  grep 'reset-x' $(2); \
	  test $$status -eq 0 && grep -q '^PASS reset-x' $(2)
endef

metrics-simulator:
	@$(if $(value simulate_four_state),true,{ echo "FAIL reset-x: no simulator command line in $(METRICS_TOOL_MK)"; exit 2; })

reset-x: metrics-simulator
	@mkdir -p $(METRICS_RESET_DIR)
	@test -n "$(METRICS_MODEL_FILES)" || { echo "FAIL reset-x: no cell models in $(METRICS_CELL_MODELS)"; exit 2; }
	@{ printf '%s\n' $(RTL) $(METRICS_MACRO_MODELS); \
	   for model in $(METRICS_MODEL_FILES); do echo "$(call simulator_library,$$model)"; done; \
	   echo tests/reset_x_tb.sv; } > $(METRICS_RESET_DIR)/rtl.f
	$(call metrics_reset,$(METRICS_RESET_DIR)/rtl.f,$(METRICS_RESET_DIR)/rtl.log)

reset-x-netlist: metrics-simulator
	@mkdir -p $(METRICS_RESET_DIR)
	@$(PYTHON) scripts/metrics/sim_models.py $(METRICS_NETLIST) $(METRICS_CELL_MODELS) $(METRICS_RESET_DIR)/models
	@$(call metrics_netlist_files,$(METRICS_RESET_DIR)/models,tests/reset_x_tb.sv) > $(METRICS_RESET_DIR)/netlist.f
	$(call metrics_netlist_reset,$(METRICS_RESET_DIR)/netlist.f,$(METRICS_RESET_DIR)/netlist.log)

# ------------------------------------------------------------------------------
# Bad inputs must fail
# ------------------------------------------------------------------------------

METRICS_SELFTEST_DIR := $(METRICS_DIR)/selftest
METRICS_CASES        := tests/cases
METRICS_ABSENT       := $(METRICS_SELFTEST_DIR)/absent

# $(1) case, $(2) command, $(3) pattern that the output must hold
define metrics_bad_case
selftest-$(1):
	@mkdir -p $(METRICS_SELFTEST_DIR)
	@if $(2) > $(METRICS_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "FAIL selftest: $(1) passed"; exit 1; fi
	@grep -v -E '$(METRICS_CHATTER)' $(METRICS_SELFTEST_DIR)/$(1).log | grep -E '$(3)' \
	  || { echo "FAIL selftest: $(1) did not report '$(3)'"; exit 1; }
METRICS_SELFTEST_CASES += selftest-$(1)
endef

# A target run on a bad input, in a folder of its own: $(1) target, $(2) folder, $(3) settings
metrics_target_on = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) \
  METRICS_DIR=$(METRICS_SELFTEST_DIR)/$(2) $(3)

METRICS_SKEW_BAD = METRICS_DEF=$(METRICS_CASES)/skew_bad.def METRICS_SDC=$(METRICS_CASES)/skew_bad.sdc METRICS_CORNER=SS \
  $(call metrics_session,scripts/metrics/skew.tcl)
$(eval $(call metrics_bad_case,skew-limits,$(METRICS_SKEW_BAD),^  MISS  (core_clk skew|macro lead)|^FAIL skew: 3 limit))
$(eval $(call metrics_bad_case,skew-no-layout,METRICS_DEF=$(METRICS_ABSENT).def METRICS_SDC=$(METRICS_SDC) METRICS_CORNER=SS \
  $(call metrics_session,scripts/metrics/skew.tcl),^FAIL skew: METRICS_DEF))
$(eval $(call metrics_bad_case,skew-no-sdc,METRICS_DEF=$(METRICS_CASES)/skew_bad.def METRICS_SDC=$(METRICS_ABSENT).sdc METRICS_CORNER=SS \
  $(call metrics_session,scripts/metrics/skew.tcl),^FAIL skew: METRICS_SDC))
$(eval $(call metrics_bad_case,skew-no-tool,$(call metrics_target_on,metrics-skew-SS,skew_no_tool, \
  METRICS_TREE_DEF=$(METRICS_CASES)/skew_bad.def METRICS_SDC=$(METRICS_CASES)/skew_bad.sdc \
  METRICS_LAYOUT_TOOL=$(METRICS_ABSENT)/$(notdir $(METRICS_LAYOUT_TOOL))),$(notdir $(METRICS_LAYOUT_TOOL)): (No such file|not found)))

$(eval $(call metrics_bad_case,util-limit,METRICS_DEF=$(METRICS_CASES)/util_bad.def \
  $(call metrics_session,scripts/metrics/util.tcl),^FAIL util: 1 limit))
$(eval $(call metrics_bad_case,util-no-layout,METRICS_DEF=$(METRICS_ABSENT).def \
  $(call metrics_session,scripts/metrics/util.tcl),^FAIL util: METRICS_DEF))

METRICS_HOLD_BAD = METRICS_DEF=$(METRICS_CASES)/hold_bad.def METRICS_SDC=$(METRICS_CASES)/hold_bad.sdc \
  $(call metrics_session,scripts/metrics/hold.tcl)
$(eval $(call metrics_bad_case,hold-limit,$(METRICS_HOLD_BAD),^FAIL hold: 1 limit))
# The planted hold cells must also land in their own classes.
selftest-hold-causes: selftest-hold-limit
	@for line in 'CA inputs +2 ' 'core_clk to half_clk +2 ' 'macro inputs +1 ' 'scan shift +1 ' 'other +1 '; do \
	  grep -qE "^$$line" $(METRICS_SELFTEST_DIR)/hold-limit.log \
	    || { echo "FAIL selftest: no line '$$line' for the hold case"; exit 1; }; \
	done
	@echo "hold cells classed as planted"
METRICS_SELFTEST_CASES += selftest-hold-causes

$(eval $(call metrics_bad_case,hold-no-cells,METRICS_DEF=$(METRICS_CASES)/skew_bad.def METRICS_SDC=$(METRICS_CASES)/skew_bad.sdc \
  $(call metrics_session,scripts/metrics/hold.tcl),^FAIL hold: no buffer))

$(eval $(call metrics_bad_case,vt-limit,$(PYTHON) scripts/metrics/vt.py $(METRICS_CASES)/vt_bad.def,^FAIL vt: SLVT 42.9))
$(eval $(call metrics_bad_case,vt-unparsed,$(PYTHON) scripts/metrics/vt.py $(METRICS_CASES)/vt_unparsed.def,^FAIL vt: cell AND2x2_ASAP7_75t_X))
$(eval $(call metrics_bad_case,vt-no-layout,$(PYTHON) scripts/metrics/vt.py $(METRICS_ABSENT).def,^FAIL vt: .* cannot be read))

$(eval $(call metrics_bad_case,chains-balance,$(PYTHON) scripts/metrics/chains.py $(METRICS_CASES)/chains_bad.v $(METRICS_LIBS),^FAIL chains: balance))
$(eval $(call metrics_bad_case,chains-unparsed,$(PYTHON) scripts/metrics/chains.py $(METRICS_CASES)/vt_bad.def $(METRICS_LIBS),^FAIL chains: .*cannot parse))
$(eval $(call metrics_bad_case,chains-no-liberty,$(PYTHON) scripts/metrics/chains.py $(METRICS_CASES)/chains_bad.v $(METRICS_ABSENT).lib,^FAIL chains: .* cannot be read))

$(eval $(call metrics_bad_case,scan-sim-shift,$(call metrics_target_on,metrics-scan-sim,scan_sim_bad, \
  METRICS_NETLIST=$(METRICS_CASES)/scan_sim_bad.v),^FAIL scan-sim: [0-9]+ of 1536 bits wrong))
$(eval $(call metrics_bad_case,scan-sim-no-tool,$(call metrics_target_on,metrics-scan-sim,scan_sim_no_tool, \
  METRICS_NETLIST=$(METRICS_CASES)/scan_sim_bad.v $(call simulator_absent,$(METRICS_ABSENT))),^FAIL scan-sim: .*exit 127.*/absent/$(simulator_name)))

METRICS_RESET_X_BAD = printf '%s\n' $(METRICS_CASES)/reset_x_bad.sv tests/reset_x_tb.sv > $(METRICS_SELFTEST_DIR)/reset_x_bad.f \
  && $(call simulate_four_state,$(METRICS_SELFTEST_DIR)/reset_x_bad.f,reset_x_tb,$(METRICS_SELFTEST_DIR)/reset_x_bad.sim.log) \
  ; status=$$$$?; cat $(METRICS_SELFTEST_DIR)/reset_x_bad.sim.log; exit $$$$status
$(eval $(call metrics_bad_case,reset-x-unknown,( $(METRICS_RESET_X_BAD) ),FAIL reset-x: eng_rsp_valid unknown))

ifeq ($(RELEASE),3.0)
METRICS_GATES_BAD = METRICS_DEF=$(METRICS_CASES)/gate_bad.def METRICS_SDC=$(METRICS_CASES)/gate_unclocked.sdc \
  $(call metrics_session,scripts/metrics/clock_gates.tcl)
$(eval $(call metrics_bad_case,gates-unclocked,$(METRICS_GATES_BAD),^  MISS  30 gated registers without a single clock))
$(eval $(call metrics_bad_case,gates-none,METRICS_DEF=$(METRICS_CASES)/gate_none.def METRICS_SDC=$(METRICS_CASES)/gate_none.sdc \
  $(call metrics_session,scripts/metrics/clock_gates.tcl),^FAIL gates: no register clock gate))
endif

.PHONY: $(METRICS_SELFTEST_CASES)

metrics-selftest:
	@mkdir -p $(METRICS_SELFTEST_DIR)
	@rm -f $(METRICS_SELFTEST_DIR)/results.txt
	@for case in $(METRICS_SELFTEST_CASES); do \
	  echo "=== $$case"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case; then \
	    echo "PASS $$case" >> $(METRICS_SELFTEST_DIR)/results.txt; \
	  else \
	    echo "FAIL $$case" >> $(METRICS_SELFTEST_DIR)/results.txt; \
	  fi; \
	done
	@echo "$$(grep -c '^PASS' $(METRICS_SELFTEST_DIR)/results.txt) bad inputs refused, $$(grep -c '^FAIL' $(METRICS_SELFTEST_DIR)/results.txt) missed"
	@! grep -q '^FAIL' $(METRICS_SELFTEST_DIR)/results.txt
