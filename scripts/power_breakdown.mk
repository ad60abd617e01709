# ==============================================================================
# power_breakdown.mk
# Workload power breakdown and register enable duty
# ==============================================================================

POWER_BREAKDOWN_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# The simulator's command lines come with the tool settings, which the
# Makefile has read already.
POWER_BREAKDOWN_TOOL_MK ?= tools/tools.mk
ifndef simulate_bench
-include $(POWER_BREAKDOWN_TOOL_MK)
endif

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Release 2.1 (SPEED=7200) reads its ECO build, release 3.0 (RELEASE=3.0) its
# own build. Each input can be pointed elsewhere, such as a release run's
# folder under /var/cache/typhoon_cst.
ifeq ($(RELEASE),3.0)
POWER_BREAKDOWN_BUILD  ?= $(BUILD)
POWER_BREAKDOWN_LIMITS ?= signoff/typhoon_cst_lp.limits.toml
else
POWER_BREAKDOWN_BUILD  ?= $(BUILD)/eco1
POWER_BREAKDOWN_LIMITS ?= signoff/typhoon_cst_7200.limits.toml
endif

POWER_BREAKDOWN_DIR     ?= $(BUILD)/power_breakdown
POWER_BREAKDOWN_SOURCE  ?= $(POWER_BREAKDOWN_BUILD)/src
POWER_BREAKDOWN_POWER   ?= $(POWER_BREAKDOWN_BUILD)/signoff/power/instances.tsv
POWER_BREAKDOWN_REPORT  ?= $(POWER_BREAKDOWN_BUILD)/signoff/report.json
POWER_BREAKDOWN_NETLIST ?= $(POWER_BREAKDOWN_BUILD)/final/$(TOP).v
POWER_BREAKDOWN_DEF     ?= $(POWER_BREAKDOWN_BUILD)/final/$(TOP).def

# An enable-duty log of an earlier run may be given; else the run is made.
POWER_BREAKDOWN_DUTY ?=
POWER_DUTY_LOG       := $(or $(POWER_BREAKDOWN_DUTY),$(POWER_BREAKDOWN_DIR)/duty.log)

# The sign-off's workload, with the bench's default seed
POWER_DUTY_RUN     ?= +test=workload +phase_a=0.1 +phase_b=0.5 +wander_ns=0.15 +period_ns=1.111
POWER_DUTY_MONITOR ?= scripts/power_duty_monitor.sv

POWER_BREAKDOWN_PERIOD   ?= 1.111
POWER_BREAKDOWN_GOAL     ?= 60.0
POWER_BREAKDOWN_CLOCKS   ?= core_clk ca_clk_a ca_clk_b
POWER_BREAKDOWN_GATE_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
POWER_BREAKDOWN_GATE     ?= ICGx1_ASAP7_75t_L

POWER_DUTY_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

.PHONY: power-duty power-breakdown power-breakdown-selftest

# ------------------------------------------------------------------------------
# Enable duty
# ------------------------------------------------------------------------------

# The bench runs on the release's RTL with the duty monitor bound into the
# units. A register that the monitor names and the RTL lacks stops the
# simulator, and the log must end with BENCH PASS.
# $(1) log, $(2) extra source files
define power_duty_run
	@$(if $(value simulate_bench),true,{ echo "FAIL power-duty: no simulator command line in $(POWER_BREAKDOWN_TOOL_MK)"; exit 2; })
	@test -f $(POWER_BREAKDOWN_SOURCE)/rtl/typhoon_pkg.sv \
	  || { echo "FAIL power-duty: no RTL in $(POWER_BREAKDOWN_SOURCE)"; exit 2; }
	@test -n "$(POWER_DUTY_MODELS)" || { echo "FAIL power-duty: no cell models under $(FLOW_HOME)"; exit 2; }
	@mkdir -p $(dir $(1))
	@{ echo $(POWER_BREAKDOWN_SOURCE)/rtl/typhoon_pkg.sv; \
	   ls $(POWER_BREAKDOWN_SOURCE)/rtl/*.sv | grep -v '/typhoon_pkg\.sv$$'; \
	   for model in $(POWER_DUTY_MODELS); do echo "$(call simulator_library,$$model)"; done; \
	   ls $(POWER_BREAKDOWN_SOURCE)/macros/*.sv; \
	   printf '%s\n' $(foreach file,typhoon_ref_pkg typhoon_cst_if typhoon_cst_tb,$(POWER_BREAKDOWN_SOURCE)/tb/$(file).sv) \
	     $(POWER_DUTY_MONITOR) $(2); } > $(1:.log=.f)
	@$(call simulate_bench,$(1:.log=.f),typhoon_cst_tb,$(1),$(POWER_DUTY_RUN)) < /dev/null; code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $(1); then \
	    grep -m3 -i 'error\|BENCH FAIL' $(1) || tail -3 $(1); \
	    echo "FAIL power-duty: the bench run ended with exit $$code, log $(1)"; exit 1; fi
	@echo "power-duty: $$(grep -c '^power_duty' $(1)) groups in $(1)"

endef

ifeq ($(RELEASE),3.0)
power-duty: $(LP_DESIGN)
endif

power-duty:
	$(call power_duty_run,$(POWER_BREAKDOWN_DIR)/duty.log,)

# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

# $(1) power file, $(2) report, $(3) duty log, $(4) output
power_breakdown = $(PYTHON) scripts/power_breakdown.py --power $(1) --report $(2) --duty $(3) --out $(4) \
  --netlist $(POWER_BREAKDOWN_NETLIST) --def $(POWER_BREAKDOWN_DEF) --limits $(POWER_BREAKDOWN_LIMITS) \
  --platform $(FLOW_HOME)/platforms/asap7 --gate-lib $(POWER_BREAKDOWN_GATE_LIB) --gate-cell $(POWER_BREAKDOWN_GATE) \
  $(foreach clock,$(POWER_BREAKDOWN_CLOCKS),--clock $(clock)) --period-ns $(POWER_BREAKDOWN_PERIOD) \
  --goal $(POWER_BREAKDOWN_GOAL)

power-breakdown: $(if $(POWER_BREAKDOWN_DUTY),,power-duty)
	@for file in $(POWER_BREAKDOWN_POWER) $(POWER_BREAKDOWN_REPORT) $(POWER_BREAKDOWN_NETLIST) \
	    $(POWER_BREAKDOWN_DEF) $(POWER_BREAKDOWN_LIMITS) $(POWER_DUTY_LOG); do \
	  test -r $$file -a -s $$file || { echo "FAIL power-breakdown: $$file cannot be read"; exit 1; }; \
	done
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@$(call power_breakdown,$(POWER_BREAKDOWN_POWER),$(POWER_BREAKDOWN_REPORT),$(POWER_DUTY_LOG),\
	  $(POWER_BREAKDOWN_DIR)/breakdown.txt)

# ------------------------------------------------------------------------------
# Bad inputs must fail
# ------------------------------------------------------------------------------

# Each bad input stands in for one good one, and the run must stop on the
# line named. The monitor case binds a register that the RTL lacks.
POWER_BREAKDOWN_SELFTEST_DIR := $(POWER_BREAKDOWN_DIR)_selftest
POWER_BREAKDOWN_CASE         := tests/cases/power_breakdown

# $(1) power file, $(2) report, $(3) duty log, $(4) name, $(5) expected line
define power_breakdown_refused
	@if $(call power_breakdown,$(1),$(2),$(3),$(POWER_BREAKDOWN_SELFTEST_DIR)/$(strip $(4)).txt) \
	    > $(POWER_BREAKDOWN_SELFTEST_DIR)/$(strip $(4)).log 2>&1; then \
	  echo "FAIL power-breakdown-selftest: the breakdown passed on $(strip $(4))"; exit 1; fi
	@grep -q "^FAIL power-breakdown: $(strip $(5))" $(POWER_BREAKDOWN_SELFTEST_DIR)/$(strip $(4)).log \
	  || { tail -5 $(POWER_BREAKDOWN_SELFTEST_DIR)/$(strip $(4)).log; \
	       echo "FAIL power-breakdown-selftest: no line on $(strip $(4))"; exit 1; }
	@echo "power-breakdown refused $(strip $(4)): $$(grep -h '^FAIL' $(POWER_BREAKDOWN_SELFTEST_DIR)/$(strip $(4)).log)"

endef

power-breakdown-selftest: $(if $(POWER_BREAKDOWN_DUTY),,power-duty)
	@rm -rf $(POWER_BREAKDOWN_SELFTEST_DIR)
	@mkdir -p $(POWER_BREAKDOWN_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory -f $(POWER_BREAKDOWN_MK) power-duty BUILD=$(BUILD) TOP=$(TOP) \
	    POWER_BREAKDOWN_SOURCE=$(POWER_BREAKDOWN_SOURCE) POWER_BREAKDOWN_DIR=$(POWER_BREAKDOWN_SELFTEST_DIR)/monitor \
	    POWER_DUTY_MONITOR="$(POWER_DUTY_MONITOR) $(POWER_BREAKDOWN_CASE)_missing.sv" \
	    > $(POWER_BREAKDOWN_SELFTEST_DIR)/monitor.log 2>&1; then \
	  echo "FAIL power-breakdown-selftest: the duty run passed with a register that the RTL lacks"; exit 1; fi
	@grep -q "no_such_register" $(POWER_BREAKDOWN_SELFTEST_DIR)/monitor.log \
	  || { tail -5 $(POWER_BREAKDOWN_SELFTEST_DIR)/monitor.log; echo "FAIL power-breakdown-selftest: no line on the missing register"; exit 1; }
	@echo "power-duty refused the missing register: $$(grep -h -m1 'no_such_register' $(POWER_BREAKDOWN_SELFTEST_DIR)/monitor.log)"
	$(call power_breakdown_refused,$(POWER_BREAKDOWN_CASE)_truncated.tsv,$(POWER_BREAKDOWN_REPORT),$(POWER_DUTY_LOG),\
	  truncated,$(POWER_BREAKDOWN_CASE)_truncated.tsv line 4 cannot be parsed)
	$(call power_breakdown_refused,$(POWER_BREAKDOWN_POWER),$(POWER_BREAKDOWN_CASE)_report_off.json,$(POWER_DUTY_LOG),\
	  report_off,the breakdown does not reconcile: clock_power_mw)
	$(call power_breakdown_refused,$(POWER_BREAKDOWN_POWER),$(POWER_BREAKDOWN_REPORT),$(POWER_BREAKDOWN_CASE)_duty_short.txt,\
	  duty_short,$(POWER_BREAKDOWN_CASE)_duty_short.txt has no line for u_bank_tracker_b.bank_state)
	@echo "PASS power-breakdown-selftest: 4 bad inputs refused"
