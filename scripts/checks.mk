# ==============================================================================
# checks.mk
# Layout checks for CI
# ==============================================================================

FLOW_HOME        ?= /opt/orfs/flow
OPENROAD         ?= openroad
LAYOUT_DEF       ?= build/place/typhoon_cst.def
LAYOUT_CONFIG    ?= flow/config.mk
LAYOUT_CHECK_DIR ?= build/layout/checks
LAYOUT_ENV        = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CONFIG=$(LAYOUT_CONFIG)
BAD_SECTIONS      = macros pins scan m7_reservation

.PHONY: ci-check layout-check layout-check-bad layout-check-missing

ci-check: layout-check layout-check-bad layout-check-missing

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

layout-check:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DEF) $(OPENROAD) -no_splash -exit scripts/layout_check.tcl \
	  > $(LAYOUT_CHECK_DIR)/good.log 2>&1 || { cat $(LAYOUT_CHECK_DIR)/good.log; exit 1; }
	@grep -E '^(PASS|FAIL)|passed' $(LAYOUT_CHECK_DIR)/good.log

# ------------------------------------------------------------------------------
# Planted faults and a missing input must fail
# ------------------------------------------------------------------------------

layout-check-bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DEF) BAD_DEF=$(LAYOUT_CHECK_DIR)/bad.def \
	  $(OPENROAD) -no_splash -exit tests/cases/layout_bad.tcl > $(LAYOUT_CHECK_DIR)/bad_make.log 2>&1 \
	  || { cat $(LAYOUT_CHECK_DIR)/bad_make.log; exit 1; }
	@if $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_CHECK_DIR)/bad.def $(OPENROAD) -no_splash -exit \
	    scripts/layout_check.tcl > $(LAYOUT_CHECK_DIR)/bad.log 2>&1; then \
	  echo "layout check passed a layout with planted faults"; exit 1; fi
	@for section in $(BAD_SECTIONS); do \
	  grep -q "^FAIL $$section:" $(LAYOUT_CHECK_DIR)/bad.log \
	    || { echo "layout check missed the fault planted for $$section"; exit 1; }; done
	@grep -E '^FAIL|passed' $(LAYOUT_CHECK_DIR)/bad.log

layout-check-missing:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@if $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_CHECK_DIR)/absent.def $(OPENROAD) -no_splash -exit \
	    scripts/layout_check.tcl > $(LAYOUT_CHECK_DIR)/missing.log 2>&1; then \
	  echo "layout check passed without its input"; exit 1; fi
	@grep -E '^FAIL' $(LAYOUT_CHECK_DIR)/missing.log
