# ============================================================================
# Makefile
# Build, checks and sign-off of typhoon_cst
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP    := typhoon_cst
BUILD  := build
STAMPS := $(BUILD)/stamps

RTL       := rtl/typhoon_pkg.sv $(filter-out rtl/typhoon_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/scan_shift.sdc
SIGNOFF   := signoff/$(TOP).toml

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

PLACE_DIR     := $(BUILD)/place
PLACE_DEF     := $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST := $(PLACE_DIR)/$(TOP).v

FLOW_INPUTS = flow/config.mk $(sort $(wildcard flow/*.tcl)) $(FUNC_SDC) tools/tools.mk

include tools/tools.mk

# The layout checks read the placed DEF of this build.
LAYOUT_DEF := $(PLACE_DEF)

ci-check: $(PLACE_DEF)

-include formal/formal.mk
-include scripts/checks.mk
-include scripts/metrics.mk

# A check whose file is missing fails rather than passing empty.
ifeq ($(wildcard formal/formal.mk),)
model:
	@echo "make model: formal/formal.mk is missing"
	@exit 1
endif

ifeq ($(wildcard scripts/checks.mk),)
ci-check:
	@echo "make ci-check: scripts/checks.mk is missing"
	@exit 1
endif

.PHONY: all synth floorplan place bench design equivalence equivalence-synth early early-synth \
        cts route gds views signoff ci FORCE

all: place

FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sha256 of its inputs and settings and is rewritten only
# when that changes, so a stage is redone on new content, not on new dates.
# $(1) files, $(2) settings
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@$(call synthesize,$(SYNTH_DIR),$(RTL),$(FUNC_SDC)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB     := $(FLOW_RESULTS)/3_place.odb

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_INPUTS),$(FLOW_SETTINGS))

# The flow starts over from the synthesized netlist.
$(FLOORPLAN_ODB): $(STAMPS)/floorplan
	@rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(TOP))
	@mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) synth > $(FLOW_WORK)/synth.log 2>&1 || { tail -20 $(FLOW_WORK)/synth.log; exit 1; }
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) floorplan > $(FLOW_WORK)/floorplan.log 2>&1 || { tail -30 $(FLOW_WORK)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_ODB)

$(STAMPS)/place: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_INPUTS) tools/place_check.tcl,$(FLOW_SETTINGS))

# Global and detailed placement, then the checks that end the placed flow.
# The DEF and netlist stay when a check fails, so that equivalence and the
# early sign-off still judge them, and the run record keeps the verdict.
PLACE_RECORD := $(PLACE_DIR)/$(TOP).run.json

$(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_RECORD) &: $(STAMPS)/place
	@rm -f $(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_RECORD)
	@mkdir -p $(PLACE_DIR)
	$(FLOW_MAKE) clean_place > /dev/null 2>&1
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) place > $(FLOW_WORK)/place.log 2>&1 || { tail -30 $(FLOW_WORK)/place.log; exit 1; }
	@echo "placement checks in $(PLACE_DIR)/$(TOP).log"
	@$(call place_check,$(PLACE_ODB),$(PLACE_DIR)/$(TOP)) || true
	@test -f $(PLACE_DEF) -a -f $(PLACE_NETLIST) -a -f $(PLACE_RECORD) || { tail -20 $(PLACE_DIR)/$(TOP).log; exit 1; }

place: $(PLACE_RECORD)
	@grep -h -E "^worst slack|^tns" $(PLACE_DIR)/$(TOP).log
	@grep -q '"end": "pass"' $(PLACE_RECORD) || { grep -h -E "^Check|run ends" $(PLACE_DIR)/$(TOP).log; exit 1; }
	@grep -h "run ends" $(PLACE_DIR)/$(TOP).log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

$(STAMPS)/equivalence: $(PLACE_NETLIST) FORCE
	$(call stamp,$(PLACE_NETLIST) $(RTL) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS))

$(BUILD)/equivalence/place.pass: $(STAMPS)/equivalence
	@mkdir -p $(BUILD)/equivalence
	@rm -f $@
	@echo "equivalence of the placed netlist, log in $(BUILD)/equivalence/place.log"
	@$(call equivalence,$(PLACE_NETLIST),$(BUILD)/equivalence/place,$(SYNTH_DIR)/stages,$(RTL)) || { tail -20 $(BUILD)/equivalence/place.log; exit 1; }
	@tail -1 $(BUILD)/equivalence/place.log
	@touch $@

equivalence: $(BUILD)/equivalence/place.pass

$(STAMPS)/equivalence-synth: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS))

$(BUILD)/equivalence/synth.pass: $(STAMPS)/equivalence-synth
	@mkdir -p $(BUILD)/equivalence
	@rm -f $@
	@echo "equivalence of the synthesized netlist, log in $(BUILD)/equivalence/synth.log"
	@$(call equivalence,$(SYNTH_NETLIST),$(BUILD)/equivalence/synth,$(SYNTH_DIR)/stages,$(RTL)) || { tail -20 $(BUILD)/equivalence/synth.log; exit 1; }
	@tail -1 $(BUILD)/equivalence/synth.log
	@touch $@

equivalence-synth: $(BUILD)/equivalence/synth.pass

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Mutants join once the testbench passes.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants,goals

design:
	signoff run $(SIGNOFF) --only lock,design --out $(BUILD)/signoff_design

bench:
	signoff run $(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff_bench

early: $(PLACE_DEF)
	signoff run $(SIGNOFF) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

cts route gds views signoff:
	@echo "make $@: this stage has no rule yet"
	@exit 1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_SERIAL   := bench synth place
CI_PARALLEL := equivalence early ci-check
CI_DIR      := $(BUILD)/ci
CI_RESULTS  := $(CI_DIR)/results.txt

# The steps after placement read its outputs as they stand and run side by
# side. Every step runs, whatever the others give, and the summary counts them.
CI_KEEP_PLACE := -o $(PLACE_DEF) -o $(PLACE_NETLIST) -o $(PLACE_RECORD)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS) $(CI_DIR)/*.result
	@for step in $(CI_SERIAL); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step" | tee -a $(CI_RESULTS); \
	  else \
	    echo "FAIL $$step" | tee -a $(CI_RESULTS); \
	  fi; \
	done
	@for step in $(CI_PARALLEL); do \
	  ( if $(MAKE) --no-print-directory $(CI_KEEP_PLACE) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	      echo "PASS $$step"; \
	    else \
	      echo "FAIL $$step"; \
	    fi > $(CI_DIR)/$$step.result ) & \
	done; \
	wait
	@for step in $(CI_PARALLEL); do \
	  echo "=== make $$step"; \
	  cat $(CI_DIR)/$$step.log; \
	  if [ -f $(CI_DIR)/$$step.result ]; then cat $(CI_DIR)/$$step.result; else echo "FAIL $$step"; fi | tee -a $(CI_RESULTS); \
	done
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
