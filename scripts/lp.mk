# ==============================================================================
# lp.mk
# Release 3.0, the low-power implementation of the DDR5-7200 grade
# ==============================================================================

# Read by the Makefile with RELEASE=3.0, after BUILD is set to build/lp. The
# source is release 2.1's (rtl/ with the patches of eco/ and
# eco/pred_err_stop/) with the power patches of power/ on top, applied to a
# copy. The flow runs with flow/lp/config.mk, which takes the grade's
# settings from flow/config.mk, so no file that only 3.0 reads enters the
# stamps of releases 1.0 to 2.1.

export TYPHOON_SPEED     := 7200
export TYPHOON_PERIOD_PS := 1111

LP_PERIOD_NS  := 1.111
LP_SRC        := $(BUILD)/src
LP_DESIGN     := $(LP_SRC)/design.json
LP_PATCHES    := $(sort $(wildcard eco/*.patch)) eco/pred_err_stop/rtl.patch eco/pred_err_stop/tb.patch \
                 $(wildcard power/rtl.patch) $(wildcard power/tb.patch)
LP_ORIGINALS   = $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.sv)) design.json

SIGNOFF := signoff/$(TOP)_lp.toml

RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/lp-source: FORCE
	$(call stamp,$(LP_ORIGINALS) $(LP_PATCHES) scripts/eco_design.py scripts/speed_design.py,$(LP_PERIOD_NS))

$(LP_DESIGN): $(STAMPS)/lp-source
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb macros design.json $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  echo "lp: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch --forward -d $(LP_SRC) < $$patch \
	    || { echo "lp: $$patch does not apply"; rm -f $(LP_SRC)/design.json; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py $(LP_DESIGN) $(LP_SRC)
	@$(PYTHON) scripts/speed_design.py $(LP_DESIGN) $(LP_PERIOD_NS)

lp-source: $(LP_DESIGN)

$(STAMPS)/synth: $(LP_DESIGN)

.PHONY: lp-source

include tools/lp.mk
include tools/vt.mk
include tools/lp_reports.mk

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow's shift sessions leave the gates' test enables free
# (constraints/scan_shift_flow.sdc); the sign-off keeps scan_shift.sdc.
SHIFT_SDC := constraints/scan_shift_flow.sdc

LP_FLOW_FILES := flow/lp/config.mk $(sort $(wildcard flow/lp/*.tcl flow/speed/*.tcl)) \
                 constraints/scan_shift.sdc constraints/scan_shift_flow.sdc scripts/metrics/skew.tcl tools/lp.mk tools/vt.mk
FLOW_INPUTS   += $(LP_FLOW_FILES)
FLOW_SETTINGS += lp $(TYPHOON_SPEED) $(TYPHOON_PERIOD_PS)

# After the last functional repair, cells on paths with margin move to a
# higher Vt (flow/lp/vt_swap.tcl), keeping 25 ps of setup in the flow's
# timing, which is 15 ps at sign-off with the usual 10 ps between them.
ECO_LAST_STAGE := 5_6_eco_final
ECO_AFTER       = $(call flow_vt_swap,5_6_eco_final,6_1_fill,$(FUNC_SDC),)

# ------------------------------------------------------------------------------
# Sign-off of release 3.0
# ------------------------------------------------------------------------------

# The configuration judges the 3.0 layout, its [frozen] check against the
# final DEF of 1.0, which the Makefile's signoff target builds first. The
# project's scripts cover the rest, as for 2.0, with the shift skew judged
# in the flow's shift constraints and the gate report and check added.
METRICS_SHIFT_SDC := constraints/scan_shift_flow.sdc
LP_BASE_ODB       := build/final/$(TOP).odb
LP_PINS_DIR       := $(BUILD)/lef_pins

signoff-lp:
	@status=0; \
	  $(MAKE) --no-print-directory power-sources || status=1; \
	  $(MAKE) --no-print-directory pin-order || status=1; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics \
	    METRICS_DEF=$(FINAL_DEF) METRICS_TREE_DEF=$(FINAL_DEF) METRICS_NETLIST=$(FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory metrics-scan-skew METRICS_TREE_DEF=$(FINAL_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory lef-pins || status=1; \
	  $(MAKE) --no-print-directory spares-list || status=1; \
	  $(MAKE) --no-print-directory gate-check GATE_CHECK_DEF=$(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory gate-report || status=1; \
	  $(MAKE) --no-print-directory picture || status=1; \
	  exit $$status

# Hand-off list of the spare cells: name, type, place and group
SPARES_LIST := $(BUILD)/views/$(TOP)_spares.txt

spares-list: $(FINAL_DEF) $(FINAL_V)
	@mkdir -p $(dir $(SPARES_LIST))
	$(PYTHON) scripts/spares_list.py $(FINAL_DEF) --netlist $(FINAL_V) --platform $(FLOW_HOME)/platforms/asap7 \
	  -o $(SPARES_LIST) > $(BUILD)/spares_list.log 2>&1 || { tail -5 $(BUILD)/spares_list.log; exit 1; }
	@tail -3 $(BUILD)/spares_list.log

# The LEF pins of the 3.0 views against those of release 1.0
lef-pins: $(VIEWS_LEF)
	@test -s $(LP_BASE_ODB) || { echo "lef-pins: $(LP_BASE_ODB) is missing; the 1.0 layout comes first"; exit 1; }
	@mkdir -p $(LP_PINS_DIR)
	$(call views_session,scripts/views/abstract.tcl,$(LP_PINS_DIR)/abstract_1.0.log, \
	  VIEWS_ODB=$(LP_BASE_ODB) VIEWS_LEF=$(LP_PINS_DIR)/$(TOP)_1.0.lef \
	  VIEWS_PG_NETLIST=$(LP_PINS_DIR)/$(TOP)_1.0_pg.v VIEWS_M7_PHASE=$(VIEWS_M7_PHASE))
	$(PYTHON) scripts/lef_pins.py $(LP_PINS_DIR)/$(TOP)_1.0.lef $(VIEWS_LEF)

.PHONY: signoff-lp spares-list lef-pins
include scripts/gates.mk

# ------------------------------------------------------------------------------
# Equivalence of the 2.1 netlist with the 3.0 RTL
# ------------------------------------------------------------------------------

# The synthesized netlist of release 2.1 against the patched RTL: every
# register whose next-state function the power patch keeps is proved; only
# the registers that the specification names as held while unused may stay
# unproved (Typhoon-CST specification, section 11.2).
LP_BASE_SYNTH_DIR ?= build/7200/eco1/synth

equivalence-2.1: $(LP_DESIGN)
	@test -s $(LP_BASE_SYNTH_DIR)/$(TOP).v || $(MAKE) --no-print-directory SPEED=7200 spare-eco-synth
	@mkdir -p $(BUILD)/equivalence
	@echo "equivalence of the 2.1 netlist with the 3.0 RTL, log in $(BUILD)/equivalence/base_2.1.log"
	@$(call equivalence,$(LP_BASE_SYNTH_DIR)/$(TOP).v,$(BUILD)/equivalence/base_2.1,$(LP_BASE_SYNTH_DIR)/stages,$(RTL)) \
	  || { tail -20 $(BUILD)/equivalence/base_2.1.log; exit 1; }
	@tail -1 $(BUILD)/equivalence/base_2.1.log

.PHONY: equivalence-2.1
PICTURE_OPTIONS := --gates

# ------------------------------------------------------------------------------
# Shift hold before detailed routing
# ------------------------------------------------------------------------------

# Flow against sign-off shift constraints on the globally routed database,
# at the fast corner, for the run record (design review finding L2).
SHIFT_HOLD_STAGE ?= 5_1_grt
SHIFT_HOLD_DIR   := $(BUILD)/shift_hold

shift-hold-compare:
	@test -s $(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb || { echo "FAIL shift-hold: $(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(SHIFT_HOLD_DIR)
	@$(call shift_hold,$(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb,constraints/scan_shift_flow.sdc,flow,$(SHIFT_HOLD_DIR)/flow.log)
	@$(call shift_hold,$(FLOW_RESULTS)/$(SHIFT_HOLD_STAGE).odb,constraints/scan_shift.sdc,sign-off,$(SHIFT_HOLD_DIR)/signoff.log)

shift-hold-compare-selftest:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@if ( $(call shift_hold,$(SHIFT_HOLD_DIR)/absent.odb,constraints/scan_shift.sdc,absent,$(SHIFT_HOLD_DIR)/absent.log) ) > /dev/null 2>&1; then \
	  echo "FAIL selftest: the shift hold comparison passed without its database"; exit 1; fi
	@grep -q "^FAIL shift-hold: .*absent.odb cannot be read" $(SHIFT_HOLD_DIR)/absent.log \
	  || { cat $(SHIFT_HOLD_DIR)/absent.log; echo "FAIL selftest: the comparison stopped for another reason"; exit 1; }
	@echo "PASS selftest: the shift hold comparison refuses a missing database"

.PHONY: shift-hold-compare shift-hold-compare-selftest
