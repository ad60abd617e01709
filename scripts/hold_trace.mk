# ==============================================================================
# hold_trace.mk
# Hold-repair cells of 1.0 and 2.0 by cause and step
# ==============================================================================

HOLD_TRACE_DIR       ?= $(BUILD)/hold_trace
HOLD_TRACE_LAYOUTS   := 1.0 2.0
HOLD_TRACE_STEPS     := tree route func shift

HOLD_TRACE_RESULTS_1.0 ?= build/flow/results/asap7/$(TOP)/base
HOLD_TRACE_RESULTS_2.0 ?= build/7200/flow/results/asap7/$(TOP)/base

# Core period of each layout's constraints, empty for the default of 1.0
HOLD_TRACE_PERIOD_1.0 :=
HOLD_TRACE_PERIOD_2.0 := 1111

HOLD_TRACE_STAGE_tree  := 4_cts
HOLD_TRACE_STAGE_route := 5_1_grt
HOLD_TRACE_STAGE_func  := 5_4_eco_func
HOLD_TRACE_STAGE_shift := 5_5_eco_shift
HOLD_TRACE_FINAL       := 6_final

.PHONY: hold-trace hold-trace-selftest

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# $(1) layout
hold_trace_period = $(if $(HOLD_TRACE_PERIOD_$(1)),env TYPHOON_PERIOD_PS=$(HOLD_TRACE_PERIOD_$(1)),env -u TYPHOON_PERIOD_PS)

# Names of one stage database: $(1) layout, $(2) step
define hold_trace_names
	@HOLD_TRACE_MODE=names HOLD_TRACE_ODB=$(HOLD_TRACE_RESULTS_$(1))/$(HOLD_TRACE_STAGE_$(2)).odb \
	  $(call metrics_session,scripts/hold_trace.tcl) > $(HOLD_TRACE_DIR)/$(1)_$(2).log 2>&1 \
	  || { grep -h '^hold_trace:' $(HOLD_TRACE_DIR)/$(1)_$(2).log || tail -5 $(HOLD_TRACE_DIR)/$(1)_$(2).log; exit 1; }

endef

# Causes on the final database: $(1) layout. The hold script exits 1 on its
# area limit, which does not spoil the causes.
define hold_trace_causes
	@HOLD_TRACE_MODE=causes METRICS_DEF=$(HOLD_TRACE_RESULTS_$(1))/$(HOLD_TRACE_FINAL).odb METRICS_SDC=$(FUNC_SDC) \
	  $(call hold_trace_period,$(1)) $(call metrics_session,scripts/hold_trace.tcl) \
	  > $(HOLD_TRACE_DIR)/$(1)_causes.log 2>&1; \
	  test $$? -le 1 || { grep -h '^\(hold_trace\|FAIL hold\):' $(HOLD_TRACE_DIR)/$(1)_causes.log \
	    || tail -5 $(HOLD_TRACE_DIR)/$(1)_causes.log; exit 1; }

endef

hold_trace_logs = $(1) $(addprefix $(HOLD_TRACE_DIR)/$(1)_,causes.log $(addsuffix .log,$(HOLD_TRACE_STEPS)))

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Both layouts are only read. A cell is given to the step of the first stage
# database that holds its name.
hold-trace: metrics-router
	@rm -rf $(HOLD_TRACE_DIR)
	@mkdir -p $(HOLD_TRACE_DIR)
	$(foreach layout,$(HOLD_TRACE_LAYOUTS),$(call hold_trace_causes,$(layout)) \
	  $(foreach step,$(HOLD_TRACE_STEPS),$(call hold_trace_names,$(layout),$(step))))
	@$(PYTHON) scripts/hold_trace.py $(foreach layout,$(HOLD_TRACE_LAYOUTS),--layout $(call hold_trace_logs,$(layout))) \
	  | tee $(HOLD_TRACE_DIR)/hold_trace.txt

# ------------------------------------------------------------------------------
# Bad inputs must fail
# ------------------------------------------------------------------------------

# A layout folder without databases must stop the target, and so must a
# trace line that the table cannot read (the case file stands in for every
# log of one layout).
HOLD_TRACE_SELFTEST_DIR := $(HOLD_TRACE_DIR)_selftest
HOLD_TRACE_CASE         := tests/cases/hold_trace_unparsed.log

hold-trace-selftest: metrics-router
	@rm -rf $(HOLD_TRACE_SELFTEST_DIR)
	@mkdir -p $(HOLD_TRACE_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-trace \
	    HOLD_TRACE_DIR=$(HOLD_TRACE_SELFTEST_DIR)/absent HOLD_TRACE_RESULTS_2.0=$(HOLD_TRACE_SELFTEST_DIR)/no_results \
	    > $(HOLD_TRACE_SELFTEST_DIR)/absent.log 2>&1; then \
	  echo "FAIL hold-trace-selftest: hold-trace passed without the 2.0 databases"; exit 1; fi
	@grep -q "^hold_trace: failed, .*no_results/$(HOLD_TRACE_FINAL).odb cannot be read" $(HOLD_TRACE_SELFTEST_DIR)/absent.log \
	  || grep -q "^FAIL hold: METRICS_DEF .*no_results/$(HOLD_TRACE_FINAL).odb cannot be read" $(HOLD_TRACE_SELFTEST_DIR)/absent.log \
	  || { cat $(HOLD_TRACE_SELFTEST_DIR)/absent.log; echo "FAIL hold-trace-selftest: no line on the missing database"; exit 1; }
	@echo "hold-trace refused the missing 2.0 databases"
	@if $(PYTHON) scripts/hold_trace.py --layout case $(foreach step,causes $(HOLD_TRACE_STEPS),$(HOLD_TRACE_CASE)) \
	    > $(HOLD_TRACE_SELFTEST_DIR)/unparsed.log 2>&1; then \
	  echo "FAIL hold-trace-selftest: the table was made from $(HOLD_TRACE_CASE)"; exit 1; fi
	@grep -q "^FAIL hold-trace: $(HOLD_TRACE_CASE) line 8 cannot be parsed" $(HOLD_TRACE_SELFTEST_DIR)/unparsed.log \
	  || { cat $(HOLD_TRACE_SELFTEST_DIR)/unparsed.log; echo "FAIL hold-trace-selftest: no line on the unparsed trace"; exit 1; }
	@echo "hold-trace refused the unparsed trace line of $(HOLD_TRACE_CASE)"
	@echo "PASS hold-trace-selftest: 2 bad inputs refused"
