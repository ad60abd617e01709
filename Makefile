# ============================================================================
# Makefile
# Build, checks and sign-off of typhoon_cst
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP    := typhoon_cst
PYTHON ?= python3

# Release 2.0, the DDR5-7200 speed grade, builds with SPEED=7200 in a folder
# of its own (scripts/speed.mk). Without it the targets build release 1.0,
# and scripts/eco.mk release 1.1.
# Release 3.0, the low-power implementation of the grade, builds with
# RELEASE=3.0 in build/lp (scripts/lp.mk).
SPEED   ?=
RELEASE ?=
ifeq ($(RELEASE),3.0)
BUILD := build/lp
else ifneq ($(RELEASE),)
$(error RELEASE is empty or 3.0)
else ifeq ($(SPEED),)
BUILD := build
else ifeq ($(SPEED),7200)
BUILD := build/7200
else
$(error SPEED is empty or 7200)
endif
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
include tools/metrics.mk

ifeq ($(SPEED),7200)
include scripts/speed.mk
endif

ifeq ($(RELEASE),3.0)
include scripts/lp.mk
endif

# The layout checks read the placed DEF of this build.
LAYOUT_DEF := $(PLACE_DEF)

ci-check: $(PLACE_DEF)

-include formal/formal.mk
-include scripts/checks.mk
-include scripts/metrics.mk
-include scripts/pin_order.mk
-include scripts/views.mk
-include scripts/ports.mk
-include scripts/macro_check.mk
-include scripts/hold_trace.mk
-include scripts/surplus_hold.mk
-include scripts/power_breakdown.mk
-include scripts/reset_assertion.mk

# A check whose file is missing fails rather than passing empty.
ifeq ($(wildcard formal/formal.mk),)
model:
	@echo "make model: formal/formal.mk is missing"
	@exit 1
endif

ifeq ($(wildcard scripts/macro_check.mk),)
macro-check:
	@echo "make macro-check: scripts/macro_check.mk is missing"
	@exit 1
endif

ifeq ($(wildcard scripts/checks.mk),)
ci-check:
	@echo "make ci-check: scripts/checks.mk is missing"
	@exit 1
endif

.PHONY: all synth floorplan place bench design equivalence equivalence-synth early early-synth \
        cts route eco gds picture power-sources signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-run ci FORCE \
        manifest-1.0 manifest-1.1 manifest-selftest bench-1.0 bench-2.0 bench-2.1 lp-synth lp-place \
        lp-equivalence lp-early lp-ci-check lp-gate-check lp-bench lp-design-bench lp-proofs lp-macro-check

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

# DEF of the floorplan, for the starting utilization
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def

$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	@mkdir -p $(dir $@)
	$(call write_def,$(FLOORPLAN_ODB),$@,$(BUILD)/floorplan/write_def.log)

$(STAMPS)/place: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_INPUTS) tools/place_check.tcl,$(FLOW_SETTINGS))

# Global and detailed placement, then the checks that end the placed flow.
# The DEF and netlist stay when a check fails, so that equivalence and the
# early sign-off still judge them, and the run record keeps the verdict.
PLACE_RECORD := $(PLACE_DIR)/$(TOP).run.json

$(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_RECORD) &: $(STAMPS)/place
	@rm -f $(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_RECORD)
	@mkdir -p $(PLACE_DIR)
	@rm -f $(STAMPS)/cts $(STAMPS)/route $(STAMPS)/eco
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

# Mutants join once the testbench passes. The goals hold bench figures and
# the outline, so this run also measures the placed DEF of this build.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants,placement,goals

design:
	signoff run $(SIGNOFF) --only lock,design --out $(BUILD)/signoff_design

bench: $(PLACE_DEF)
	signoff run $(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) -D layout_def=$(PLACE_DEF) --out $(BUILD)/signoff_bench

early: $(PLACE_DEF)
	signoff run $(SIGNOFF) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Each stage starts from the database of the one before, and is redone when
# the content of that database or of the flow's settings changes. The
# databases of earlier stages are kept, so that the flow does not redo them.
CTS_ODB    := $(FLOW_RESULTS)/4_cts.odb
ROUTE_ODB  := $(FLOW_RESULTS)/5_route.odb
ECO_ODB    := $(FLOW_RESULTS)/6_1_fill.odb
FINAL_DIR  := $(BUILD)/final
FINAL_ODB  := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF  := $(FINAL_DIR)/$(TOP).def
FINAL_GDS  := $(FINAL_DIR)/$(TOP).gds
FINAL_V    := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
PICTURE    := $(FINAL_DIR)/$(TOP).png

FLOW_KEEP_PLACE := $(FLOW_KEEP_SYNTH) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/3_place.odb \
  -o $(FLOW_RESULTS)/3_place.sdc
FLOW_KEEP_CTS   := $(FLOW_KEEP_PLACE) -o $(CTS_ODB) -o $(FLOW_RESULTS)/4_cts.sdc

$(STAMPS)/cts: $(PLACE_RECORD) FORCE
	$(call stamp,$(PLACE_ODB) $(FLOW_INPUTS),$(FLOW_SETTINGS))

$(CTS_ODB): $(STAMPS)/cts
	$(FLOW_MAKE) clean_cts > /dev/null 2>&1
	$(FLOW_MAKE) $(FLOW_KEEP_PLACE) cts > $(FLOW_WORK)/cts.log 2>&1 || { tail -30 $(FLOW_WORK)/cts.log; exit 1; }

cts: $(CTS_ODB)

$(STAMPS)/route: $(CTS_ODB) FORCE
	$(call stamp,$(CTS_ODB) $(FLOW_INPUTS),$(FLOW_SETTINGS))

$(ROUTE_ODB): $(STAMPS)/route
	$(FLOW_MAKE) clean_route > /dev/null 2>&1
	$(FLOW_MAKE) $(FLOW_KEEP_CTS) route > $(FLOW_WORK)/route.log 2>&1 || { tail -30 $(FLOW_WORK)/route.log; exit 1; }

route: $(ROUTE_ODB)

# Timing repair on the routed database: functional mode, shift mode, and
# functional mode again (flow/eco.tcl says why), then fill. A release may
# add a stage after the last pass (ECO_AFTER), which then writes 6_1_fill,
# and settings of the shift pass (ECO_SHIFT_SETTINGS).
ECO_LAST_STAGE ?= 6_1_fill
ECO_AFTER      ?=
ECO_SHIFT_SETTINGS ?=
$(STAMPS)/eco: $(ROUTE_ODB) FORCE
	$(call stamp,$(ROUTE_ODB) $(FLOW_INPUTS) $(SHIFT_SDC),$(FLOW_SETTINGS))

$(ECO_ODB): $(STAMPS)/eco
	@rm -f $(FLOW_RESULTS)/5_4_eco_func.* $(FLOW_RESULTS)/5_5_eco_shift.* $(FLOW_RESULTS)/5_6_* $(FLOW_RESULTS)/6_*
	$(call flow_eco,5_route,5_4_eco_func,$(FUNC_SDC),ECO_WRITE_CRITICAL=$(FLOW_RESULTS)/func_critical.txt)
	$(call flow_eco,5_4_eco_func,5_5_eco_shift,$(SHIFT_SDC),ECO_KEEP_CRITICAL=$(FLOW_RESULTS)/func_critical.txt $(ECO_SHIFT_SETTINGS))
	$(call flow_eco,5_5_eco_shift,$(ECO_LAST_STAGE),$(FUNC_SDC),)
	$(ECO_AFTER)

eco: $(ECO_ODB)

# Final database, netlist, parasitics and GDS. The DEF is written from the
# final database again, so that it keeps the reserved M7 tracks as
# blockages.
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_V) $(FINAL_ODB) $(FINAL_SPEF) &: $(ECO_ODB)
	@rm -rf $(FINAL_DIR)
	@mkdir -p $(FINAL_DIR)
	$(call flow_final,$(FLOW_WORK)/final.log)
	$(call write_def,$(FLOW_RESULTS)/6_final.odb,$(FINAL_DEF),$(FINAL_DIR)/write_def.log)
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL_ODB)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_V)
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_SPEF)

gds: $(FINAL_GDS)

$(PICTURE): $(FINAL_DEF) $(FINAL_V) scripts/layout_picture.py scripts/unit_attribution.py
	PYTHONDONTWRITEBYTECODE=1 $${PYTHON_EXE:-python3} scripts/layout_picture.py $(FINAL_DEF) $(FINAL_V) $@ \
	  --platform $(FLOW_HOME)/platforms/asap7 $(PICTURE_OPTIONS) \
	  > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

picture: $(PICTURE)

# The supply landing points in signoff/power_sources.toml are generated from
# the final DEF; this regenerates them and fails if the committed file
# differs (copy the new file over it after a change of the grid).
power-sources: $(FINAL_DEF)
	$(call power_sources,$(FINAL_DEF),$(FINAL_DIR)/power_sources.toml,$(FINAL_DIR)/power_sources.log) \
	  || { tail -20 $(FINAL_DIR)/power_sources.log; exit 1; }
	@cmp $(FINAL_DIR)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from $(FINAL_DIR)/power_sources.toml"; exit 1; }
	@echo "signoff/power_sources.toml matches the final DEF"

# The ECO of release 1.1 reads the names of the final layout of 1.0. CI
# runs its lock, design and bench checks; its mutants run in make
# signoff-1.1.
CI_ECO_CHECKS := lock,design,bench

ifeq ($(SPEED)$(RELEASE),)
-include scripts/eco.mk
endif

# Release 2.1 reads the final files of 2.0, so it comes after their names.
ifeq ($(SPEED),7200)
include scripts/spare_eco.mk
endif

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The sign-off command judges the final layout; the project's metrics cover
# what it does not measure. Both run, whatever the other gives.
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

# A deciding run is made with SIGNOFF_FLAGS=--record, which writes its figures
# to runs/signoff.csv.

# The clock metrics read the sign-off's extracted parasitics, one corner each.
SIGNOFF_SPEF = $(foreach corner,SS TT FF,METRICS_SPEF_$(corner)=$(SIGNOFF_DIR)/parasitics/$(corner).spef)

signoff-run: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff.log

# Release 3.0, the clock-gated implementation, is signed off by make signoff
# (scripts/lp.mk); its [frozen] check starts from the final DEF of 1.0,
# which is built first.
# Release 2.1, the metal-only ECO on release 2.0, is signed off by its own
# configuration on its own layout (SPEED=7200, scripts/spare_eco.mk). Its
# [frozen] check starts from the final DEF of 2.0, which is built first and
# compared with its manifest. Release 2.0 keeps its target, which also
# builds 1.0 for its [frozen] check. Releases 1.1 (the ECO configuration,
# scripts/eco.mk) and 1.0 keep their own targets. Each of these compares
# its final netlist, DEF and GDS with the release manifest in runs/.
ifeq ($(SPEED)$(RELEASE),)
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory $(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory RELEASE=3.0 signoff-lp || status=1; \
	  exit $$status

signoff-2.1:
	@status=0; \
	  $(MAKE) --no-print-directory $(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory SPEED=7200 manifest-2.0 || status=1; \
	  $(MAKE) --no-print-directory SPEED=7200 signoff-spare-eco || status=1; \
	  $(MAKE) --no-print-directory SPEED=7200 manifest-2.1 || status=1; \
	  exit $$status

signoff-2.0:
	@status=0; \
	  $(MAKE) --no-print-directory $(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory SPEED=7200 manifest-2.0 || status=1; \
	  $(MAKE) --no-print-directory SPEED=7200 signoff-7200 || status=1; \
	  exit $$status

signoff-1.1:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  $(MAKE) --no-print-directory manifest-1.1 || status=1; \
	  $(MAKE) --no-print-directory manifest-selftest || status=1; \
	  exit $$status
endif

# Rebuilt files against the manifest of their release. The GDS is compared
# without the dates that the merge writes (scripts/manifest.py).
manifest-1.0: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_V)
	$(PYTHON) scripts/manifest.py check runs/manifest_1.0.txt \
	  netlist=$(FINAL_V) def=$(FINAL_DEF) gds=$(FINAL_GDS)

manifest-1.1: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_V)
	$(PYTHON) scripts/manifest.py check runs/manifest_1.1.txt \
	  netlist=$(ECO_FINAL_V) def=$(ECO_FINAL_DEF) gds=$(ECO_FINAL_GDS)

# The 1.0 manifest must not pass the 1.1 netlist.
manifest-selftest: $(FINAL_DEF) $(FINAL_GDS) $(ECO_FINAL_V)
	@if $(PYTHON) scripts/manifest.py check runs/manifest_1.0.txt \
	    netlist=$(ECO_FINAL_V) def=$(FINAL_DEF) gds=$(FINAL_GDS) > $(BUILD)/manifest_selftest.log 2>&1; then \
	  echo "FAIL selftest: the 1.0 manifest passed the 1.1 netlist"; exit 1; fi
	@grep "^FAIL netlist" $(BUILD)/manifest_selftest.log \
	  || { cat $(BUILD)/manifest_selftest.log; echo "FAIL selftest: the manifest check stopped for another reason"; exit 1; }

signoff-1.0:
	@status=0; \
	  $(MAKE) --no-print-directory manifest-1.0 || status=1; \
	  $(MAKE) --no-print-directory power-sources || status=1; \
	  $(MAKE) --no-print-directory pin-order || status=1; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics \
	    METRICS_DEF=$(FINAL_DEF) METRICS_TREE_DEF=$(FINAL_DEF) METRICS_NETLIST=$(FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The 3.0 source copy is made first, since the early step and synthesis
# both read it. CI builds release 3.0, the level in development: its lock, design, bench,
# coverage and mutant checks (started first, since they need no layout and
# take the longest), synthesis and placement with the floorplan, scan and
# gate checks, the early sign-off on the placed DEF, equivalence of the
# placed netlist and the project's proofs of the mutant check's survivors
# (verification plan, section 9.2). The released levels keep their lock, design and bench
# checks here; their flows and mutants run in their own sign-off targets
# (make signoff-1.0, signoff-1.1, signoff-2.0, signoff-2.1). No step judges
# a goal (lp-bench says why).
CI_EARLY    := lp-design-bench
CI_SERIAL   := lp-synth lp-place
CI_PARALLEL := lp-bench lp-equivalence lp-early lp-ci-check lp-gate-check lp-proofs \
               bench-1.0 bench-eco bench-2.0 bench-2.1 lp-macro-check
CI_DIR      := $(BUILD)/ci
CI_RESULTS  := $(CI_DIR)/results.txt

# The steps after placement read its outputs as they stand and run side by
# side. Every step runs, whatever the others give, and the summary counts them.
LP_PLACE   := build/lp/place/$(TOP)
CI_KEEP_PLACE := -o $(LP_PLACE).def -o $(LP_PLACE).v -o $(LP_PLACE).run.json

lp-synth lp-place:
	@$(MAKE) --no-print-directory RELEASE=3.0 $(@:lp-%=%)

lp-equivalence lp-early lp-ci-check lp-gate-check:
	@$(MAKE) --no-print-directory RELEASE=3.0 $(CI_KEEP_PLACE) $(@:lp-%=%)

# CI judges no goal. The goals check judges every goal of the limits in one
# run, and the power at the workload needs a routed layout, so the bench's
# throughput and query latency, the outline and the power are judged only by
# the whole sign-off (make signoff). This step runs the bench and placement
# checks, and the bench prints its figures.
lp-bench:
	@$(MAKE) --no-print-directory RELEASE=3.0 $(CI_KEEP_PLACE) CI_SIGNOFF_CHECKS=bench,placement bench

# The project's proofs of the mutant check's survivors, the reset assertion
# check of the CA FIFOs and the self-tests of the 3.0 records' scripts
lp-proofs:
	@$(MAKE) --no-print-directory RELEASE=3.0 mutant-proofs mutant-proofs-selftest views-compare-2.1-selftest \
	  reset-assertion reset-assertion-selftest

# The macro clock gating check on the 3.0 copy, whose source passes the
# locked testbench; the source of releases 1.0 to 2.1 fails it (tb/pending).
lp-macro-check:
	@$(MAKE) --no-print-directory RELEASE=3.0 macro-check MACRO_CHECK_SRC=build/lp/src

lp-design-bench:
	@$(MAKE) --no-print-directory RELEASE=3.0 lp-source
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench,coverage,mutants --out build/lp/signoff_design_bench

# Released levels' checks that need no layout
bench-2.0:
	@$(MAKE) --no-print-directory SPEED=7200 speed-source
	signoff run signoff/$(TOP)_7200.toml --only lock,design,bench --out build/7200/signoff_bench_2.0

bench-2.1:
	@$(MAKE) --no-print-directory SPEED=7200 spare-eco-source
	signoff run signoff/$(TOP)_7200_eco1.toml --only lock,design,bench --out build/7200/eco1/signoff_bench_2.1

# Release 1.0's checks that need no layout
CI_CHECKS_1.0 := lock,design,bench

bench-1.0:
	signoff run $(SIGNOFF) --only $(CI_CHECKS_1.0) --out $(BUILD)/signoff_bench_1.0

ci_step = ( if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then echo "PASS $(1)"; \
            else echo "FAIL $(1)"; fi > $(CI_DIR)/$(1).result )

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS) $(CI_DIR)/*.result
	@$(MAKE) --no-print-directory RELEASE=3.0 lp-source > $(CI_DIR)/lp-source.log 2>&1 \
	  || { cat $(CI_DIR)/lp-source.log; echo "FAIL lp-source"; exit 1; }
	@$(foreach step,$(CI_EARLY),$(call ci_step,$(step)) & ) \
	for step in $(CI_SERIAL); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step" | tee -a $(CI_RESULTS); \
	  else \
	    echo "FAIL $$step" | tee -a $(CI_RESULTS); \
	  fi; \
	done; \
	$(foreach step,$(CI_PARALLEL),$(call ci_step,$(step)) & ) \
	wait
	@for step in $(CI_PARALLEL) $(CI_EARLY); do \
	  echo "=== make $$step"; \
	  cat $(CI_DIR)/$$step.log; \
	  if [ -f $(CI_DIR)/$$step.result ]; then cat $(CI_DIR)/$$step.result; else echo "FAIL $$step"; fi | tee -a $(CI_RESULTS); \
	done
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
