# ==============================================================================
# gates.mk
# Register clock gate check and report of release 3.0
# ==============================================================================

# Read with RELEASE=3.0 after scripts/metrics.mk, whose router session
# (metrics_session) both scripts run in.

GATE_DIR      ?= $(BUILD)/gates
GATE_DEF      ?= $(PLACE_DEF)
GATE_CASES    := tests/cases
GATE_SELFTEST := $(GATE_DIR)/selftest

# The report reads the final layout and the sign-off's workload activity
# and power. The expected saving by unit is that of the 2.1 power breakdown
# (make SPEED=7200 power-breakdown), and EXPECTED=none leaves that column out
# on purpose.
GATE_FINAL_DEF ?= $(FINAL_DEF)
GATE_ACTIVITY  ?= $(SIGNOFF_DIR)/activity/activity.tcl
GATE_POWER     ?= $(SIGNOFF_DIR)/power/instances.tsv
EXPECTED       ?= runs/power_2.1_expected_saving.txt
GATE_REPORT    ?= $(BUILD)/views/$(TOP)_gates.txt

gate_session = FLOW_HOME=$(FLOW_HOME) $(call metrics_session,$(1))

.PHONY: gate-check gate-check-selftest gate-report

# ------------------------------------------------------------------------------
# Check of the placed design
# ------------------------------------------------------------------------------

gate-check: metrics-router
	@mkdir -p $(GATE_DIR)
	@GATE_DEF=$(GATE_DEF) $(call gate_session,scripts/gate_check.tcl) > $(GATE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed|not run' $(GATE_DIR)/check.log || tail -20 $(GATE_DIR)/check.log; \
	  test $$status -eq 0 && grep -q -E '^[0-9]+ passed, 0 failed$$' $(GATE_DIR)/check.log

# ------------------------------------------------------------------------------
# Bad inputs must fail, each for its planted reason
# ------------------------------------------------------------------------------

# $(1) case, $(2) settings, $(3) script, $(4) lines that the log must hold
define gate_bad_case
	@if $(2) $(call gate_session,$(3)) > $(GATE_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL gate selftest: $(1) passed"; exit 1; fi
	@for line in $(4); do \
	  grep -q -E "$$line" $(GATE_SELFTEST)/$(1).log \
	    || { cat $(GATE_SELFTEST)/$(1).log; echo "FAIL gate selftest: $(1) did not report '$$line'"; exit 1; }; \
	done
	@echo "PASS gate selftest: $(1) refused"
endef

gate-check-selftest: metrics-router
	@mkdir -p $(GATE_SELFTEST)
	$(call gate_bad_case,planted,GATE_DEF=$(GATE_CASES)/gate_bad.def,scripts/gate_check.tcl, \
	  '^FAIL test_enable: 1 found: clockgate_tied/SE is driven by tie ' \
	  '^FAIL load: 2 found: clockgate_small drives 5 registers' \
	  '^FAIL nesting: 1 found: clockgate_inner is behind clockgate_small$$' \
	  '^FAIL never_gated: 1 found: u_ca_capture_a.write_gray_0 is behind clockgate_tied$$' \
	  '^FAIL macro_gates: .*u_mr_image_a.u_memory.u_gate.u_icg drives 1 register' \
	  '^PASS gates: 5 register clock gates' '^1 passed. 5 failed$$')
	$(call gate_bad_case,no-gate,GATE_DEF=$(GATE_CASES)/gate_none.def,scripts/gate_check.tcl, \
	  '^FAIL gates: .*no register clock gate in' '^0 passed. 1 failed$$')
	$(call gate_bad_case,no-layout,GATE_DEF=$(GATE_SELFTEST)/absent.def,scripts/gate_check.tcl, \
	  '^FAIL gate-check: GATE_DEF .* cannot be read')
	$(call gate_bad_case,report-no-expected,GATE_DEF=$(GATE_CASES)/gate_bad.def \
	  GATE_ACTIVITY=$(GATE_CASES)/gate_activity.tcl GATE_POWER=$(GATE_CASES)/gate_power_short.tsv \
	  GATE_EXPECTED=$(GATE_SELFTEST)/absent.txt GATE_REPORT=$(GATE_SELFTEST)/report.txt,scripts/gate_report.tcl, \
	  '^FAIL gate-report: GATE_EXPECTED .* cannot be read')
	$(call gate_bad_case,report-unparsed,GATE_DEF=$(GATE_CASES)/gate_bad.def \
	  GATE_ACTIVITY=$(GATE_CASES)/gate_activity_bad.tcl GATE_POWER=$(GATE_CASES)/gate_power_short.tsv \
	  GATE_EXPECTED=none GATE_REPORT=$(GATE_SELFTEST)/report.txt,scripts/gate_report.tcl, \
	  '^FAIL gate-report: .*gate_activity_bad.tcl line 9 cannot be parsed')
	$(call gate_bad_case,report-no-power,GATE_DEF=$(GATE_CASES)/gate_bad.def \
	  GATE_ACTIVITY=$(GATE_CASES)/gate_activity.tcl GATE_POWER=$(GATE_CASES)/gate_power_short.tsv \
	  GATE_EXPECTED=none GATE_REPORT=$(GATE_SELFTEST)/report.txt,scripts/gate_report.tcl, \
	  '^FAIL gate-report: [a-z_0-9]+ is not in .*gate_power_short.tsv')
	@test ! -e $(GATE_SELFTEST)/report.txt || { echo "FAIL gate selftest: a refused report left its table"; exit 1; }

# ------------------------------------------------------------------------------
# Report of the final layout
# ------------------------------------------------------------------------------

# The inputs are named in the recipe only, so that asking for the report
# never starts the layout flow or the sign-off.
gate-report: metrics-router
	@mkdir -p $(GATE_DIR)
	@GATE_DEF=$(GATE_FINAL_DEF) GATE_ACTIVITY=$(GATE_ACTIVITY) GATE_POWER=$(GATE_POWER) \
	  GATE_EXPECTED=$(EXPECTED) GATE_REPORT=$(GATE_REPORT) \
	  $(call gate_session,scripts/gate_report.tcl) > $(GATE_DIR)/report.log 2>&1; \
	  status=$$?; $(call metrics_show,$(GATE_DIR)/report.log); \
	  test $$status -eq 0 && grep -q '^PASS gate-report' $(GATE_DIR)/report.log && test -s $(GATE_REPORT)
