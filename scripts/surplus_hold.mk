# ==============================================================================
# surplus_hold.mk
# Surplus macro-input hold cells of the 2.0 and 3.0 layouts
# ==============================================================================

SURPLUS_HOLD_DIR ?= $(BUILD)/surplus_hold

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Release 2.0 (SPEED=7200) is read from the flow's final database and
# extraction, with the power of the 2.1 sign-off. Release 3.0 (RELEASE=3.0)
# is read from its final database and its own sign-off's parasitics, one
# file a corner, and power. Release 3.0 sizes its macro-input hold cells on
# routed parasitics alone, so it may have none, and the report then says so.
ifeq ($(RELEASE),3.0)
SURPLUS_HOLD_LAYOUT     := 3.0
SURPLUS_HOLD_MAKE       := make RELEASE=3.0 surplus-hold
SURPLUS_HOLD_ODB        ?= $(FINAL_ODB)
SURPLUS_HOLD_SPEF_SS    ?= $(SIGNOFF_DIR)/parasitics/SS.spef
SURPLUS_HOLD_SPEF_TT    ?= $(SIGNOFF_DIR)/parasitics/TT.spef
SURPLUS_HOLD_SPEF_FF    ?= $(SIGNOFF_DIR)/parasitics/FF.spef
SURPLUS_HOLD_POWER      ?= $(SIGNOFF_DIR)/power/instances.tsv
SURPLUS_HOLD_RECORD     ?= runs/surplus_hold_3.0.txt
SURPLUS_HOLD_INPUTS      = $(SURPLUS_HOLD_ODB) $(SURPLUS_HOLD_SPEF_SS) $(SURPLUS_HOLD_SPEF_TT) $(SURPLUS_HOLD_SPEF_FF) \
                           $(SURPLUS_HOLD_POWER)
SURPLUS_HOLD_NONE       := --none-allowed
SURPLUS_HOLD_ABSENT_ODB  = $(SURPLUS_HOLD_SELFTEST_DIR)/no_final/$(TOP).odb
SURPLUS_HOLD_ABSENT      = SURPLUS_HOLD_ODB=$(SURPLUS_HOLD_ABSENT_ODB)
else ifeq ($(SPEED),7200)
SURPLUS_HOLD_LAYOUT     := 2.0
SURPLUS_HOLD_MAKE       := make SPEED=7200 surplus-hold
SURPLUS_HOLD_RESULTS    ?= build/7200/flow/results/asap7/$(TOP)/base
SURPLUS_HOLD_ODB        ?= $(SURPLUS_HOLD_RESULTS)/6_final.odb
SURPLUS_HOLD_SPEF       ?= $(SURPLUS_HOLD_RESULTS)/6_final.spef
SURPLUS_HOLD_SPEF_SS    ?= $(SURPLUS_HOLD_SPEF)
SURPLUS_HOLD_SPEF_TT    ?= $(SURPLUS_HOLD_SPEF)
SURPLUS_HOLD_SPEF_FF    ?= $(SURPLUS_HOLD_SPEF)
SURPLUS_HOLD_POWER      ?= build/7200/eco1/signoff/power/instances.tsv
SURPLUS_HOLD_RECORD     ?= runs/surplus_hold_2.0.txt
SURPLUS_HOLD_INPUTS      = $(SURPLUS_HOLD_ODB) $(SURPLUS_HOLD_SPEF) $(SURPLUS_HOLD_POWER)
SURPLUS_HOLD_NONE       :=
SURPLUS_HOLD_ABSENT_ODB  = $(SURPLUS_HOLD_SELFTEST_DIR)/no_results/6_final.odb
SURPLUS_HOLD_ABSENT      = SURPLUS_HOLD_RESULTS=$(SURPLUS_HOLD_SELFTEST_DIR)/no_results
endif

# Core period of the 2.0 and 3.0 constraints
SURPLUS_HOLD_PERIOD := 1111

SURPLUS_HOLD_CORNERS        := SS TT FF
SURPLUS_HOLD_MODES          := func scan_shift
SURPLUS_HOLD_SDC_func       := constraints/func.sdc
SURPLUS_HOLD_SDC_scan_shift := constraints/scan_shift.sdc

SURPLUS_HOLD_CELLS := $(SURPLUS_HOLD_DIR)/macro_cells.txt
SURPLUS_HOLD_KEEP  := $(SURPLUS_HOLD_DIR)/kept_cells.txt
SURPLUS_HOLD_LIST  := $(SURPLUS_HOLD_DIR)/surplus_cells.txt

.PHONY: surplus-hold surplus-hold-selftest

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# The causes are the hold script's own, taken as hold-trace takes them. The
# script exits 1 on its area limit, which does not spoil the causes.
define surplus_hold_causes
	@HOLD_TRACE_MODE=causes METRICS_DEF=$(SURPLUS_HOLD_ODB) METRICS_SDC=$(SURPLUS_HOLD_SDC_func) \
	  TYPHOON_PERIOD_PS=$(SURPLUS_HOLD_PERIOD) $(call metrics_session,scripts/hold_trace.tcl) \
	  > $(SURPLUS_HOLD_DIR)/causes.log 2>&1; \
	  test $$? -le 1 || { grep -h '^\(hold_trace\|FAIL hold\):' $(SURPLUS_HOLD_DIR)/causes.log \
	    || tail -5 $(SURPLUS_HOLD_DIR)/causes.log; exit 1; }

endef

# One corner and mode: $(1) step (full or kept), $(2) corner, $(3) mode
define surplus_hold_session
	@SURPLUS_HOLD_STEP=$(1) SURPLUS_HOLD_CELLS=$(SURPLUS_HOLD_CELLS) SURPLUS_HOLD_KEEP=$(SURPLUS_HOLD_KEEP) \
	  METRICS_DEF=$(SURPLUS_HOLD_ODB) METRICS_SPEF=$(SURPLUS_HOLD_SPEF_$(2)) METRICS_SDC=$(SURPLUS_HOLD_SDC_$(3)) \
	  METRICS_CORNER=$(2) TYPHOON_PERIOD_PS=$(SURPLUS_HOLD_PERIOD) $(call metrics_session,scripts/surplus_hold.tcl) \
	  > $(SURPLUS_HOLD_DIR)/$(1)_$(3)_$(2).log 2>&1 \
	  || { grep -h '^FAIL' $(SURPLUS_HOLD_DIR)/$(1)_$(3)_$(2).log || tail -5 $(SURPLUS_HOLD_DIR)/$(1)_$(3)_$(2).log; exit 1; }

endef

# $(1) step, as arguments of scripts/surplus_hold.py
surplus_hold_logs = $(foreach corner,$(SURPLUS_HOLD_CORNERS),$(foreach mode,$(SURPLUS_HOLD_MODES),\
  --$(1) $(corner) $(mode) $(SURPLUS_HOLD_DIR)/$(1)_$(mode)_$(corner).log))

# ------------------------------------------------------------------------------
# Surplus cells
# ------------------------------------------------------------------------------

# The database, the parasitics and the power are only read. Every cell is
# taken out at each corner in both modes. The cells on the own branch of an
# endpoint that then misses hold are kept, and taking out the rest must
# leave every endpoint met. The sessions run one at a time.
ifneq ($(SURPLUS_HOLD_LAYOUT),)
surplus-hold: metrics-router
	@for file in $(SURPLUS_HOLD_INPUTS); do \
	  test -r $$file -a -s $$file || { echo "FAIL surplus-hold: $$file cannot be read"; exit 1; }; \
	done
	@rm -rf $(SURPLUS_HOLD_DIR)
	@mkdir -p $(SURPLUS_HOLD_DIR)
	$(surplus_hold_causes)
	@$(PYTHON) scripts/surplus_hold.py cells $(SURPLUS_HOLD_DIR)/causes.log $(SURPLUS_HOLD_CELLS) $(SURPLUS_HOLD_NONE)
	$(foreach corner,$(SURPLUS_HOLD_CORNERS),$(foreach mode,$(SURPLUS_HOLD_MODES),\
	  $(call surplus_hold_session,full,$(corner),$(mode))))
	@$(PYTHON) scripts/surplus_hold.py keep $(SURPLUS_HOLD_DIR)/causes.log $(SURPLUS_HOLD_KEEP) \
	  $(call surplus_hold_logs,full) $(SURPLUS_HOLD_NONE)
	$(foreach corner,$(SURPLUS_HOLD_CORNERS),$(foreach mode,$(SURPLUS_HOLD_MODES),\
	  $(call surplus_hold_session,kept,$(corner),$(mode))))
	@$(PYTHON) scripts/surplus_hold.py report $(SURPLUS_HOLD_DIR)/causes.log \
	  $(call surplus_hold_logs,full) $(call surplus_hold_logs,kept) --power $(SURPLUS_HOLD_POWER) \
	  --list $(SURPLUS_HOLD_LIST) --summary $(SURPLUS_HOLD_DIR)/summary.txt $(SURPLUS_HOLD_NONE) \
	  --heading "# Generated by $(SURPLUS_HOLD_MAKE) (scripts/surplus_hold.mk), one surplus cell a line"
	cp $(SURPLUS_HOLD_LIST) $(SURPLUS_HOLD_RECORD)
else
surplus-hold surplus-hold-selftest:
	@echo "FAIL $@: the target reads the 2.0 or the 3.0 layout, so it runs with SPEED=7200 or RELEASE=3.0"
	@exit 1
endif

# ------------------------------------------------------------------------------
# Bad inputs must fail
# ------------------------------------------------------------------------------

# A missing final database must stop the target. The case files are a
# small good set, which must pass, and three bad inputs, each given in place
# of the good one.
SURPLUS_HOLD_SELFTEST_DIR := $(SURPLUS_HOLD_DIR)_selftest
SURPLUS_HOLD_CASE         := tests/cases/surplus_hold

# $(1) full log, $(2) power file, $(3) name of the run
surplus_hold_case = $(PYTHON) scripts/surplus_hold.py report $(SURPLUS_HOLD_CASE)_causes.log \
  $(foreach corner,$(SURPLUS_HOLD_CORNERS),$(foreach mode,$(SURPLUS_HOLD_MODES),\
    --full $(corner) $(mode) $(1) --kept $(corner) $(mode) $(SURPLUS_HOLD_CASE)_kept.log)) \
  --power $(2) --list $(SURPLUS_HOLD_SELFTEST_DIR)/$(3)_list.txt --summary $(SURPLUS_HOLD_SELFTEST_DIR)/$(3)_summary.txt \
  > $(SURPLUS_HOLD_SELFTEST_DIR)/$(3).log 2>&1

# $(1) full log, $(2) power file, $(3) name of the run, $(4) expected line
define surplus_hold_refused
	@if $(call surplus_hold_case,$(1),$(2),$(3)); then \
	  echo "FAIL surplus-hold-selftest: the report was made from $(1) and $(2)"; exit 1; fi
	@grep -q "^FAIL surplus-hold: $(strip $(4))" $(SURPLUS_HOLD_SELFTEST_DIR)/$(3).log \
	  || { cat $(SURPLUS_HOLD_SELFTEST_DIR)/$(3).log; echo "FAIL surplus-hold-selftest: no line on $(3)"; exit 1; }
	@echo "surplus-hold refused $(3): $$(grep -h '^FAIL' $(SURPLUS_HOLD_SELFTEST_DIR)/$(3).log)"

endef

ifneq ($(SURPLUS_HOLD_LAYOUT),)
surplus-hold-selftest: metrics-router
	@rm -rf $(SURPLUS_HOLD_SELFTEST_DIR)
	@mkdir -p $(SURPLUS_HOLD_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) surplus-hold \
	    SURPLUS_HOLD_DIR=$(SURPLUS_HOLD_SELFTEST_DIR)/absent $(SURPLUS_HOLD_ABSENT) \
	    SURPLUS_HOLD_RECORD=$(SURPLUS_HOLD_SELFTEST_DIR)/absent/record.txt \
	    > $(SURPLUS_HOLD_SELFTEST_DIR)/absent.log 2>&1; then \
	  echo "FAIL surplus-hold-selftest: surplus-hold passed without the $(SURPLUS_HOLD_LAYOUT) database"; exit 1; fi
	@grep -q "^FAIL surplus-hold: $(SURPLUS_HOLD_ABSENT_ODB) cannot be read" \
	    $(SURPLUS_HOLD_SELFTEST_DIR)/absent.log \
	  || { cat $(SURPLUS_HOLD_SELFTEST_DIR)/absent.log; echo "FAIL surplus-hold-selftest: no line on the missing database"; exit 1; }
	@echo "surplus-hold refused the missing $(SURPLUS_HOLD_LAYOUT) database"
	@$(call surplus_hold_case,$(SURPLUS_HOLD_CASE)_full.log,$(SURPLUS_HOLD_CASE)_power.tsv,good) \
	  || { cat $(SURPLUS_HOLD_SELFTEST_DIR)/good.log; echo "FAIL surplus-hold-selftest: the good case set failed"; exit 1; }
	@echo "surplus-hold passed the good case set"
	$(call surplus_hold_refused,$(SURPLUS_HOLD_CASE)_unparsed.log,$(SURPLUS_HOLD_CASE)_power.tsv,unparsed,\
	  $(SURPLUS_HOLD_CASE)_unparsed.log line [0-9]* cannot be parsed)
	$(call surplus_hold_refused,$(SURPLUS_HOLD_CASE)_unclosed.log,$(SURPLUS_HOLD_CASE)_power.tsv,unclosed,\
	  $(SURPLUS_HOLD_CASE)_unclosed.log has no closing line)
	$(call surplus_hold_refused,$(SURPLUS_HOLD_CASE)_full.log,$(SURPLUS_HOLD_CASE)_power_short.tsv,power_short,\
	  $(SURPLUS_HOLD_CASE)_power_short.tsv lacks 1 of the listed cells)
	@echo "PASS surplus-hold-selftest: 4 bad inputs refused"
endif
