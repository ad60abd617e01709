# ==============================================================================
# speed.mk
# Release 2.0, the DDR5-7200 speed grade
# ==============================================================================

# Read by the Makefile with SPEED=7200, after BUILD is set to build/7200.
# The source is release 1.1's: rtl/ with the patches of eco/, then any patch
# of speed/, applied to a copy. The flow runs as a variant of its own, which
# flow/config.mk switches on TYPHOON_SPEED, and the constraints read their
# period from TYPHOON_PERIOD_PS.

export TYPHOON_SPEED     := 7200
export TYPHOON_PERIOD_PS := 1111

SPEED_PERIOD_NS := 1.111
SPEED_SRC       := $(BUILD)/src
SPEED_DESIGN    := $(SPEED_SRC)/design.json
SPEED_PATCHES   := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard speed/*.patch))
SPEED_ORIGINALS  = $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.sv)) design.json

SIGNOFF := signoff/$(TOP)_7200.toml

# The patches change files of rtl/ and add none, so the copy's sources are
# named before it exists.
RTL := $(patsubst rtl/%,$(SPEED_SRC)/rtl/%,$(RTL))

# The grade's hooks, as flow/config.mk names them
SPEED_FLOW_FILES := flow/speed/floorplan.tcl flow/speed/scan_clk_balance.tcl flow/speed/post_global_place.tcl \
                    flow/speed/spares.tcl flow/speed/post_cts.tcl flow/speed/clock_buffers.tcl \
                    scripts/metrics/skew.tcl constraints/scan_shift.sdc
FLOW_INPUTS      += $(SPEED_FLOW_FILES)
SYNTH_SETTINGS += speed $(TYPHOON_SPEED) $(TYPHOON_PERIOD_PS)
FLOW_SETTINGS  += speed $(TYPHOON_SPEED) $(TYPHOON_PERIOD_PS)

LAYOUT_CHECK_DIR := $(BUILD)/layout/checks

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/speed-source: FORCE
	$(call stamp,$(SPEED_ORIGINALS) $(SPEED_PATCHES) scripts/eco_design.py scripts/speed_design.py,$(SPEED_PERIOD_NS))

# The copy's design.json points into the copy and runs every bench run at
# the grade's period.
$(SPEED_DESIGN): $(STAMPS)/speed-source
	@rm -rf $(SPEED_SRC)
	@mkdir -p $(SPEED_SRC)
	@cp -r rtl tb macros design.json $(SPEED_SRC)/
	@for patch in $(SPEED_PATCHES); do \
	  echo "speed: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch --forward -d $(SPEED_SRC) < $$patch \
	    || { echo "speed: $$patch does not apply"; rm -f $(SPEED_SRC)/design.json; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py $(SPEED_SRC)/design.json $(SPEED_SRC)
	@$(PYTHON) scripts/speed_design.py $(SPEED_SRC)/design.json $(SPEED_PERIOD_NS)

speed-source: $(SPEED_DESIGN)

$(STAMPS)/synth: $(SPEED_DESIGN)

.PHONY: speed-source

# ------------------------------------------------------------------------------
# Sign-off of release 2.0
# ------------------------------------------------------------------------------

# The configuration judges the 2.0 layout, its [frozen] check against the
# final DEF of 1.0, which the Makefile's signoff target builds first. The
# project's scripts cover the rest: the landing points and pin order of 1.0
# on the new layout, the LEF pins of the views against 1.0's, the metrics
# with the scan_clk spread in shift mode, the views and the spare list.
SPEED_BASE_ODB  := build/final/$(TOP).odb
SPEED_PINS_DIR  := $(BUILD)/lef_pins

signoff-7200:
	@status=0; \
	  $(MAKE) --no-print-directory power-sources || status=1; \
	  $(MAKE) --no-print-directory pin-order || status=1; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics \
	    METRICS_DEF=$(FINAL_DEF) METRICS_TREE_DEF=$(FINAL_DEF) METRICS_NETLIST=$(FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory lef-pins || status=1; \
	  $(MAKE) --no-print-directory metrics-scan-skew METRICS_TREE_DEF=$(FINAL_DEF) $(SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory spares-list || status=1; \
	  $(MAKE) --no-print-directory picture || status=1; \
	  exit $$status

# Hand-off list of the spare cells: name, type, place and group
SPARES_LIST := $(BUILD)/views/$(TOP)_spares.txt

spares-list: $(FINAL_DEF) $(FINAL_V)
	@mkdir -p $(dir $(SPARES_LIST))
	$(PYTHON) scripts/spares_list.py $(FINAL_DEF) --netlist $(FINAL_V) --platform $(FLOW_HOME)/platforms/asap7 \
	  -o $(SPARES_LIST) > $(BUILD)/spares_list.log 2>&1 || { tail -5 $(BUILD)/spares_list.log; exit 1; }
	@tail -3 $(BUILD)/spares_list.log

# The LEF pins of the 2.0 views against those of release 1.0 (name, layer
# and shape). The 1.0 abstract is written here from the final database of
# 1.0 by the same script as the views'.
lef-pins: $(VIEWS_LEF)
	@test -s $(SPEED_BASE_ODB) || { echo "lef-pins: $(SPEED_BASE_ODB) is missing; the 1.0 layout comes first"; exit 1; }
	@mkdir -p $(SPEED_PINS_DIR)
	$(call views_session,scripts/views/abstract.tcl,$(SPEED_PINS_DIR)/abstract_1.0.log, \
	  VIEWS_ODB=$(SPEED_BASE_ODB) VIEWS_LEF=$(SPEED_PINS_DIR)/$(TOP)_1.0.lef \
	  VIEWS_PG_NETLIST=$(SPEED_PINS_DIR)/$(TOP)_1.0_pg.v VIEWS_M7_PHASE=$(VIEWS_M7_PHASE))
	$(PYTHON) scripts/lef_pins.py $(SPEED_PINS_DIR)/$(TOP)_1.0.lef $(VIEWS_LEF)

.PHONY: signoff-7200 lef-pins spares-list

# ------------------------------------------------------------------------------
# Path families
# ------------------------------------------------------------------------------

# The worst setup paths of a stage by family (start unit, end unit, macro),
# read before any fix: FAMILY_STAGE is a database of the flow's results.
FAMILY_STAGE     ?= 3_place
FAMILY_SLACK_PS  ?= 60
FAMILY_DIR       := $(BUILD)/families

families:
	@mkdir -p $(FAMILY_DIR)
	@$(call path_families,$(FLOW_RESULTS)/$(FAMILY_STAGE).odb,$(if $(filter 3_%,$(FAMILY_STAGE)),placement,global_routing),$(FAMILY_SLACK_PS),$(FAMILY_DIR)/$(FAMILY_STAGE).log,$(if $(filter 3_%,$(FAMILY_STAGE)),0,1))
	@sed -n '/^path_families:/,$$p' $(FAMILY_DIR)/$(FAMILY_STAGE).log | head -40

.PHONY: families
