# ==============================================================================
# spare_eco.mk
# Release 2.1 by metal-only ECO on release 2.0
# ==============================================================================

# Read by the Makefile with SPEED=7200, after scripts/speed.mk and after the
# names of the final 2.0 files, which its rules need. The source of
# release 2.1 is the copy of release 2.0 with the patches of eco/pred_err_stop/
# on top, the RTL patch first. The 1.1 and 2.0 builds never read that folder.

include tools/spare_map.mk

SPARE_ECO_NAME    := eco1
SPARE_ECO_DIR     := $(BUILD)/$(SPARE_ECO_NAME)
SPARE_ECO_SRC     := $(SPARE_ECO_DIR)/src
SPARE_ECO_DESIGN  := $(SPARE_ECO_SRC)/design.json
SPARE_ECO_PATCHES := eco/pred_err_stop/rtl.patch eco/pred_err_stop/tb.patch
SPARE_ECO_RTL      = $(patsubst $(SPEED_SRC)/%,$(SPARE_ECO_SRC)/%,$(RTL))
SPARE_ECO_SIGNOFF := signoff/$(TOP)_7200_$(SPARE_ECO_NAME).toml

.PHONY: spare-eco-source

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/spare-eco-source: FORCE
	$(call stamp,$(SPEED_ORIGINALS) $(SPEED_PATCHES) $(SPARE_ECO_PATCHES) scripts/eco_design.py scripts/speed_design.py,$(SPEED_PERIOD_NS))

$(SPARE_ECO_DESIGN): $(STAMPS)/spare-eco-source
	@rm -rf $(SPARE_ECO_SRC)
	@mkdir -p $(SPARE_ECO_SRC)
	@cp -r rtl tb macros design.json $(SPARE_ECO_SRC)/
	@for patch in $(SPEED_PATCHES) $(SPARE_ECO_PATCHES); do \
	  echo "spare-eco: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch --forward -d $(SPARE_ECO_SRC) < $$patch \
	    || { echo "spare-eco: $$patch does not apply"; rm -f $(SPARE_ECO_SRC)/design.json; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py $(SPARE_ECO_SRC)/design.json $(SPARE_ECO_SRC)
	@$(PYTHON) scripts/speed_design.py $(SPARE_ECO_SRC)/design.json $(SPEED_PERIOD_NS)

spare-eco-source: $(SPARE_ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------------------

# The whole copy is synthesized, as for 2.0. Equivalence and the sign-off
# compare the layout with this netlist; the ECO takes only its changed cones.
SPARE_ECO_SYNTH_DIR     := $(SPARE_ECO_DIR)/synth
SPARE_ECO_SYNTH_NETLIST := $(SPARE_ECO_SYNTH_DIR)/$(TOP).v

$(STAMPS)/spare-eco-synth: $(SPARE_ECO_DESIGN) FORCE
	$(call stamp,$(SPARE_ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(SPARE_ECO_SYNTH_NETLIST): $(STAMPS)/spare-eco-synth
	@mkdir -p $(SPARE_ECO_SYNTH_DIR)
	@rm -f $@
	@echo "synthesis of the patched copy into $(SPARE_ECO_SYNTH_DIR)"
	@$(call synthesize,$(SPARE_ECO_SYNTH_DIR),$(SPARE_ECO_RTL),$(FUNC_SDC)) || { tail -20 $(SPARE_ECO_SYNTH_DIR)/synth.log; exit 1; }

spare-eco-synth: $(SPARE_ECO_SYNTH_NETLIST)

.PHONY: spare-eco-synth

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The changed cones of the patched netlist against the final 2.0 netlist,
# mapped onto the gates that the spares hold (scripts/spare_patch.py).
SPARE_ECO_PATCH_DIR := $(SPARE_ECO_DIR)/patch
SPARE_ECO_PATCH_TCL := $(SPARE_ECO_PATCH_DIR)/$(TOP)_patch.tcl
SPARE_ECO_LISTS     := eco/pred_err_stop/registers.txt eco/pred_err_stop/lanes.txt

SPARE_ECO_CONES := $(SPARE_ECO_PATCH_DIR)/cones.v
SPARE_ECO_MAPPED := $(SPARE_ECO_PATCH_DIR)/cones_mapped.v

# The cones are written as one module and mapped by synthesis with every
# cell but the spare gates set dont_use; the patch then names the gates.
$(SPARE_ECO_PATCH_TCL): $(SPARE_ECO_SYNTH_NETLIST) $(FINAL_V) $(SPARE_ECO_LISTS) scripts/spare_patch.py scripts/eco_patch.py tools/spare_map.mk
	@mkdir -p $(dir $@)
	@rm -f $@ $(SPARE_ECO_CONES) $(SPARE_ECO_MAPPED)
	$(PYTHON) scripts/spare_patch.py cones $(SPARE_ECO_SYNTH_NETLIST) $(FINAL_V) \
	  --cones $(SPARE_ECO_CONES) --dont-use $(SPARE_ECO_PATCH_DIR)/dont_use.txt --state $(SPARE_ECO_PATCH_DIR)/state.json \
	  --registers eco/pred_err_stop/registers.txt --lanes eco/pred_err_stop/lanes.txt \
	  --clock-peers 'u_engine_port.pred_enable$$*' --liberty $(CHECK_LIBS) > $(dir $@)patch.log 2>&1 \
	  || { tail -20 $(dir $@)patch.log; exit 1; }
	$(call map_spare_cones,$(SPARE_ECO_CONES),$(SPARE_ECO_PATCH_DIR)/dont_use.txt,$(SPARE_ECO_MAPPED),$(SPARE_ECO_PATCH_DIR)/map.log) \
	  || { tail -20 $(SPARE_ECO_PATCH_DIR)/map.log; exit 1; }
	$(PYTHON) scripts/spare_patch.py patch $(SPARE_ECO_PATCH_DIR)/state.json $(SPARE_ECO_MAPPED) $@ \
	  --liberty $(CHECK_LIBS) >> $(dir $@)patch.log 2>&1 || { tail -20 $(dir $@)patch.log; exit 1; }
	@cat $(dir $@)patch.log

spare-eco-patch: $(SPARE_ECO_PATCH_TCL)

.PHONY: spare-eco-patch

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The ECO runs as a variant of the flow beside release 2.0, from its final
# database, which it never writes. Only wires and vias change; the flow's
# final report and GDS merge then serve it unchanged.
SPARE_ECO_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(SPARE_ECO_NAME)
SPARE_ECO_FLOW_MAKE     = $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_ECO_NAME)
SPARE_ECO_RECORD       := $(SPARE_ECO_DIR)/eco_record.txt
SPARE_ECO_FILL_ODB     := $(SPARE_ECO_FLOW_RESULTS)/6_1_fill.odb

SPARE_ECO_FINAL_DIR  := $(SPARE_ECO_DIR)/final
SPARE_ECO_FINAL_ODB  := $(SPARE_ECO_FINAL_DIR)/$(TOP).odb
SPARE_ECO_FINAL_DEF  := $(SPARE_ECO_FINAL_DIR)/$(TOP).def
SPARE_ECO_FINAL_GDS  := $(SPARE_ECO_FINAL_DIR)/$(TOP).gds
SPARE_ECO_FINAL_V    := $(SPARE_ECO_FINAL_DIR)/$(TOP).v
SPARE_ECO_FINAL_SPEF := $(SPARE_ECO_FINAL_DIR)/$(TOP).spef

$(STAMPS)/spare-eco-layout: $(SPARE_ECO_PATCH_TCL) $(FINAL_ODB) FORCE
	$(call stamp,$(SPARE_ECO_PATCH_TCL) $(FINAL_ODB) eco/spare_eco.tcl $(FLOW_INPUTS),$(FLOW_SETTINGS))

$(SPARE_ECO_FILL_ODB): $(STAMPS)/spare-eco-layout
	@rm -rf $(SPARE_ECO_FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/$(TOP)/$(SPARE_ECO_NAME) $(FLOW_WORK)/reports/asap7/$(TOP)/$(SPARE_ECO_NAME)
	@mkdir -p $(SPARE_ECO_FLOW_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(SPARE_ECO_FLOW_RESULTS)/
	env ECO_START_ODB=$(abspath $(FINAL_ODB)) ECO_PATCH_TCL=$(abspath $(SPARE_ECO_PATCH_TCL)) ECO_OUTPUT=6_1_fill \
	  ECO_RECORD=$(abspath $(SPARE_ECO_RECORD)) ECO_SDC=$(abspath $(FUNC_SDC)) \
	  $(SPARE_ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/spare_eco.tcl) RUN_LOG_NAME_STEM=6_0_spare_eco \
	  > $(SPARE_ECO_DIR)/layout.log 2>&1 || { tail -30 $(SPARE_ECO_DIR)/layout.log; exit 1; }
	@grep -h "^eco:" $(SPARE_ECO_DIR)/layout.log | grep -v "^eco: spare \|^eco: rewired" | tail -20
	@test -f $@

spare-eco-layout: $(SPARE_ECO_FILL_ODB)

$(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_FINAL_GDS) $(SPARE_ECO_FINAL_V) $(SPARE_ECO_FINAL_ODB) $(SPARE_ECO_FINAL_SPEF) &: $(SPARE_ECO_FILL_ODB)
	@rm -rf $(SPARE_ECO_FINAL_DIR)
	@mkdir -p $(SPARE_ECO_FINAL_DIR)
	$(SPARE_ECO_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(SPARE_ECO_DIR)/final.log 2>&1 \
	  || { tail -30 $(SPARE_ECO_DIR)/final.log; exit 1; }
	$(call write_def,$(SPARE_ECO_FLOW_RESULTS)/6_final.odb,$(SPARE_ECO_FINAL_DEF),$(SPARE_ECO_FINAL_DIR)/write_def.log)
	cp $(SPARE_ECO_FLOW_RESULTS)/6_final.odb $(SPARE_ECO_FINAL_ODB)
	cp $(SPARE_ECO_FLOW_RESULTS)/6_final.gds $(SPARE_ECO_FINAL_GDS)
	cp $(SPARE_ECO_FLOW_RESULTS)/6_final.v $(SPARE_ECO_FINAL_V)
	cp $(SPARE_ECO_FLOW_RESULTS)/6_final.spef $(SPARE_ECO_FINAL_SPEF)

spare-eco-gds: $(SPARE_ECO_FINAL_GDS)

.PHONY: spare-eco-layout spare-eco-gds

# ------------------------------------------------------------------------------
# Records of the change
# ------------------------------------------------------------------------------

# Metal and via layers that the change touched, with shape counts, against
# the final 2.0 DEF; it fails when a layer that [frozen] holds changed.
SPARE_ECO_HELD_LAYERS := $(shell sed -n 's/^layers *= *\[\(.*\)\]/\1/p' $(SPARE_ECO_SIGNOFF) | tr -d '",')
SPARE_ECO_LAYERS      := $(SPARE_ECO_DIR)/layers.txt

$(SPARE_ECO_LAYERS): $(SPARE_ECO_FINAL_DEF) $(FINAL_DEF) scripts/def_wiring.py $(SPARE_ECO_SIGNOFF)
	$(PYTHON) scripts/def_wiring.py $(FINAL_DEF) $(SPARE_ECO_FINAL_DEF) --nets $(SPARE_ECO_DIR)/rerouted_nets.txt \
	  --held $(SPARE_ECO_HELD_LAYERS) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

spare-eco-layers: $(SPARE_ECO_LAYERS)
	@cat $(SPARE_ECO_LAYERS)

# The spares of 2.1, each marked used or free, by master and place
SPARE_ECO_SPARES := $(SPARE_ECO_DIR)/views/$(TOP)_spares.txt

spare-eco-spares: $(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_FINAL_V)
	@mkdir -p $(dir $(SPARE_ECO_SPARES))
	$(PYTHON) scripts/spares_list.py $(SPARE_ECO_FINAL_DEF) --netlist $(SPARE_ECO_FINAL_V) \
	  --platform $(FLOW_HOME)/platforms/asap7 -o $(SPARE_ECO_SPARES) > $(SPARE_ECO_DIR)/spares_list.log 2>&1 \
	  || { tail -5 $(SPARE_ECO_DIR)/spares_list.log; exit 1; }
	@tail -12 $(SPARE_ECO_DIR)/spares_list.log

# The used spares and the rerouted nets on the 2.0 layout.
# doc/$(TOP)_7200_eco1.png is a copy of this generated picture, committed
# with its generator.
SPARE_ECO_PICTURE := $(SPARE_ECO_FINAL_DIR)/$(TOP)_7200_$(SPARE_ECO_NAME).png

$(SPARE_ECO_PICTURE): $(SPARE_ECO_FINAL_DEF) $(FINAL_DEF) $(SPARE_ECO_LAYERS) scripts/spare_eco_picture.py scripts/def_wiring.py
	PYTHONDONTWRITEBYTECODE=1 $${PYTHON_EXE:-python3} scripts/spare_eco_picture.py $(SPARE_ECO_FINAL_DEF) $(FINAL_DEF) \
	  $(SPARE_ECO_DIR)/rerouted_nets.txt $@ --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(SPARE_ECO_FINAL_DIR)/picture.log 2>&1 || { tail -20 $(SPARE_ECO_FINAL_DIR)/picture.log; exit 1; }

spare-eco-picture: $(SPARE_ECO_PICTURE)
	@cmp $(SPARE_ECO_PICTURE) doc/$(TOP)_7200_$(SPARE_ECO_NAME).png \
	  || { echo "doc/$(TOP)_7200_$(SPARE_ECO_NAME).png differs from $(SPARE_ECO_PICTURE)"; exit 1; }
	@echo "doc/$(TOP)_7200_$(SPARE_ECO_NAME).png matches the ECO's layout"

# Worst setup and hold of the change's paths at each corner and mode, on the
# sign-off's parasitics of 2.1, and of the lanes on 2.0 with its flow's
# parasitics beside 2.1 with its flow's, for a like comparison.
SPARE_ECO_PATHS_DIR   := $(SPARE_ECO_DIR)/paths
SPARE_ECO_SIGNOFF_DIR := $(SPARE_ECO_DIR)/signoff
SPARE_ECO_FLOP         = $(shell sed -n 's/^except *= *\["\([^"]*\)".*/\1/p' $(SPARE_ECO_SIGNOFF))

spare-eco-paths: $(SPARE_ECO_FINAL_DEF)
	@mkdir -p $(SPARE_ECO_PATHS_DIR)
	@status=0; pids=""; \
	for mode in func scan_shift; do for corner in SS TT FF; do \
	  METRICS_DEF=$(SPARE_ECO_FINAL_DEF) METRICS_SDC=constraints/$$mode.sdc METRICS_CORNER=$$corner \
	    METRICS_SPEF=$(SPARE_ECO_SIGNOFF_DIR)/parasitics/$$corner.spef METRICS_SPARE_FLOP='$(SPARE_ECO_FLOP)' \
	    $(call metrics_session,scripts/spare_eco_paths.tcl) > $(SPARE_ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	  METRICS_DEF=$(FINAL_DEF) METRICS_SDC=constraints/func.sdc METRICS_CORNER=$$corner METRICS_BEFORE=1 \
	    METRICS_SPEF=$(FINAL_SPEF) $(call metrics_session,scripts/spare_eco_paths.tcl) \
	    > $(SPARE_ECO_PATHS_DIR)/before_$$corner.log 2>&1 || status=1; \
	  METRICS_DEF=$(SPARE_ECO_FINAL_DEF) METRICS_SDC=constraints/func.sdc METRICS_CORNER=$$corner \
	    METRICS_SPEF=$(SPARE_ECO_FINAL_SPEF) METRICS_SPARE_FLOP='$(SPARE_ECO_FLOP)' \
	    $(call metrics_session,scripts/spare_eco_paths.tcl) > $(SPARE_ECO_PATHS_DIR)/after_flow_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h "^spare-eco-paths\|^FAIL" $(SPARE_ECO_PATHS_DIR)/*.log; exit $$status

# ------------------------------------------------------------------------------
# Sign-off of release 2.1
# ------------------------------------------------------------------------------

SPARE_ECO_METRICS_DIR := $(SPARE_ECO_DIR)/metrics
SPARE_ECO_SIGNOFF_SPEF = $(foreach corner,SS TT FF,METRICS_SPEF_$(corner)=$(SPARE_ECO_SIGNOFF_DIR)/parasitics/$(corner).spef)

spare-eco-signoff-run: $(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_FINAL_GDS) $(SPARE_ECO_SYNTH_NETLIST) $(SPARE_ECO_DESIGN) $(FINAL_DEF)
	signoff run $(SPARE_ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SPARE_ECO_SIGNOFF_DIR) 2>&1 | tee $(SPARE_ECO_DIR)/signoff.log

# The configuration judges the 2.1 layout; the project's scripts run on its
# netlist, DEF and parasitics and on the patched RTL. The LEF of the views
# must equal 2.0's, which lef-pins writes beside.
signoff-spare-eco:
	@status=0; \
	  $(MAKE) --no-print-directory pin-order PIN_ORDER_DIR=$(SPARE_ECO_FINAL_DIR) || status=1; \
	  $(MAKE) --no-print-directory spare-eco-power-sources || status=1; \
	  $(MAKE) --no-print-directory spare-eco-signoff-run || status=1; \
	  $(MAKE) --no-print-directory spare-eco-layers || status=1; \
	  $(MAKE) --no-print-directory spare-eco-paths || status=1; \
	  $(MAKE) --no-print-directory spare-eco-picture || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics METRICS_DIR=$(SPARE_ECO_METRICS_DIR) RTL="$(SPARE_ECO_RTL)" \
	    METRICS_DEF=$(SPARE_ECO_FINAL_DEF) METRICS_TREE_DEF=$(SPARE_ECO_FINAL_DEF) METRICS_NETLIST=$(SPARE_ECO_FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(SPARE_ECO_SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory metrics-scan-skew METRICS_DIR=$(SPARE_ECO_METRICS_DIR) \
	    METRICS_TREE_DEF=$(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views VIEWS_FROM=$(SPARE_ECO_FINAL_DIR) VIEWS_DIR=$(SPARE_ECO_DIR)/views \
	    SIGNOFF_DIR=$(SPARE_ECO_SIGNOFF_DIR) || status=1; \
	  $(MAKE) --no-print-directory spare-eco-lef || status=1; \
	  $(MAKE) --no-print-directory spare-eco-spares || status=1; \
	  exit $$status

# The LEF of the 2.1 views against the abstract of the final 2.0 database,
# written here by the same script as the views'.
SPARE_ECO_BASE_LEF_DIR := $(SPARE_ECO_DIR)/lef_2.0

spare-eco-lef: $(FINAL_ODB)
	@mkdir -p $(SPARE_ECO_BASE_LEF_DIR)
	$(call views_session,scripts/views/abstract.tcl,$(SPARE_ECO_BASE_LEF_DIR)/abstract.log, \
	  VIEWS_ODB=$(FINAL_ODB) VIEWS_LEF=$(SPARE_ECO_BASE_LEF_DIR)/$(TOP).lef \
	  VIEWS_PG_NETLIST=$(SPARE_ECO_BASE_LEF_DIR)/$(TOP)_pg.v VIEWS_M7_PHASE=$(VIEWS_M7_PHASE))
	$(PYTHON) scripts/lef_pins.py $(SPARE_ECO_BASE_LEF_DIR)/$(TOP).lef $(SPARE_ECO_DIR)/views/$(TOP).lef
	@cmp $(SPARE_ECO_BASE_LEF_DIR)/$(TOP).lef $(SPARE_ECO_DIR)/views/$(TOP).lef \
	  && echo "spare-eco-lef: the 2.1 LEF equals the 2.0 abstract byte for byte"

# The supply landing points of signoff/power_sources.toml on the 2.1 DEF
spare-eco-power-sources: $(SPARE_ECO_FINAL_DEF)
	$(call power_sources,$(SPARE_ECO_FINAL_DEF),$(SPARE_ECO_FINAL_DIR)/power_sources.toml,$(SPARE_ECO_FINAL_DIR)/power_sources.log) \
	  || { tail -20 $(SPARE_ECO_FINAL_DIR)/power_sources.log; exit 1; }
	@cmp $(SPARE_ECO_FINAL_DIR)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from $(SPARE_ECO_FINAL_DIR)/power_sources.toml"; exit 1; }
	@echo "signoff/power_sources.toml matches the 2.1 DEF"

# CI's checks of the patched copy
SPARE_ECO_CI_CHECKS ?= lock,design,bench,coverage,mutants

spare-eco-bench: $(SPARE_ECO_DESIGN)
	signoff run $(SPARE_ECO_SIGNOFF) --only $(SPARE_ECO_CI_CHECKS) --out $(SPARE_ECO_DIR)/signoff_bench

# Every Liberty table of the 2.1 views against 2.0's, a report a corner.
# Both views come from their own sign-off (make signoff, make signoff-2.0),
# so this target only reads them.
SPARE_ECO_LIB_DIR := $(SPARE_ECO_DIR)/views_compare

spare-eco-views-compare:
	@mkdir -p $(SPARE_ECO_LIB_DIR)
	@status=0; for corner in SS TT FF; do \
	  $(PYTHON) scripts/liberty_compare.py $(VIEWS_DIR)/$(TOP)_$$corner.lib $(SPARE_ECO_DIR)/views/$(TOP)_$$corner.lib \
	    --list 40 > $(SPARE_ECO_LIB_DIR)/$$corner.txt || status=1; \
	  head -4 $(SPARE_ECO_LIB_DIR)/$$corner.txt; \
	done; exit $$status

# A good pair must give its one difference, and a cut view must fail.
spare-eco-views-compare-selftest:
	@$(PYTHON) scripts/liberty_compare.py tests/cases/liberty_compare_base.lib tests/cases/liberty_compare_new.lib \
	  | grep -q "0 within 1 ps, 1 differ by more, 1 on another index grid" \
	  || { echo "FAIL selftest: the good pair did not give its difference"; exit 1; }
	@if $(PYTHON) scripts/liberty_compare.py tests/cases/liberty_compare_truncated.lib tests/cases/liberty_compare_new.lib; then \
	  echo "FAIL selftest: a cut view passed"; exit 1; fi
	@echo "PASS spare-eco-views-compare-selftest"

.PHONY: spare-eco-views-compare spare-eco-views-compare-selftest

# The names that release 1.1 gives these reports, for release 2.1:
# make SPEED=7200 eco-paths and make SPEED=7200 eco-picture.
eco-paths: spare-eco-paths
eco-picture: spare-eco-picture
.PHONY: eco-paths eco-picture

.PHONY: spare-eco-layers spare-eco-spares spare-eco-picture spare-eco-paths spare-eco-signoff-run \
        signoff-spare-eco spare-eco-lef spare-eco-bench spare-eco-power-sources

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------

# Each check of the change is seen to fail on a bad input: the patch on a
# list that names an unchanged register, the ECO on a patch that moves a
# scan input, the layer comparison on a held layer that the change uses, the
# picture on a layout without a change, and the 2.0 manifest on the 2.1
# netlist.
SPARE_ECO_SELFTEST_DIR     := $(SPARE_ECO_DIR)/selftest
SPARE_ECO_SELFTEST_VARIANT := $(SPARE_ECO_NAME)_selftest

spare-eco-selftest: $(SPARE_ECO_SYNTH_NETLIST) $(FINAL_V) $(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_FINAL_V)
	@mkdir -p $(SPARE_ECO_SELFTEST_DIR) $(FLOW_WORK)/results/asap7/$(TOP)/$(SPARE_ECO_SELFTEST_VARIANT)
	@if $(PYTHON) scripts/spare_patch.py cones $(SPARE_ECO_SYNTH_NETLIST) $(FINAL_V) \
	    --cones $(SPARE_ECO_SELFTEST_DIR)/cones.v --dont-use $(SPARE_ECO_SELFTEST_DIR)/dont_use.txt \
	    --state $(SPARE_ECO_SELFTEST_DIR)/state.json --registers tests/cases/spare_registers_extra.txt \
	    --lanes eco/pred_err_stop/lanes.txt --clock-peers 'u_engine_port.pred_enable$$*' --liberty $(CHECK_LIBS) \
	    > $(SPARE_ECO_SELFTEST_DIR)/patch.log 2>&1; then \
	  echo "FAIL selftest: the spare patch took a list with an unchanged register"; exit 1; fi
	@grep "^FAIL spare-patch: listed registers do not change: u_engine_port.eng_rsp_data\[3\]" $(SPARE_ECO_SELFTEST_DIR)/patch.log \
	  || { tail -5 $(SPARE_ECO_SELFTEST_DIR)/patch.log; echo "FAIL selftest: the spare patch stopped for another reason"; exit 1; }
	@if env ECO_START_ODB=$(abspath $(FINAL_ODB)) ECO_PATCH_TCL=$(abspath tests/cases/spare_patch_scan.tcl) \
	    ECO_OUTPUT=6_1_fill ECO_RECORD=$(abspath $(SPARE_ECO_SELFTEST_DIR)/eco_record.txt) ECO_SDC=$(abspath $(FUNC_SDC)) \
	    $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_ECO_SELFTEST_VARIANT) run RUN_SCRIPT=$(abspath eco/spare_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_0_spare_eco > $(SPARE_ECO_SELFTEST_DIR)/layout.log 2>&1; then \
	  echo "FAIL selftest: the ECO took a patch that moves a scan input"; exit 1; fi
	@grep "eco: FAIL the scan wiring of 2.0 changed" $(SPARE_ECO_SELFTEST_DIR)/layout.log \
	  || { tail -5 $(SPARE_ECO_SELFTEST_DIR)/layout.log; echo "FAIL selftest: the ECO stopped for another reason"; exit 1; }
	@rm -rf $(FLOW_WORK)/results/asap7/$(TOP)/$(SPARE_ECO_SELFTEST_VARIANT)
	@if $(PYTHON) scripts/def_wiring.py $(FINAL_DEF) $(SPARE_ECO_FINAL_DEF) --held M2 \
	    > $(SPARE_ECO_SELFTEST_DIR)/layers.log 2>&1; then \
	  echo "FAIL selftest: the layer comparison passed a change on a held layer"; exit 1; fi
	@grep "^FAIL def_wiring: held layer M2 changed" $(SPARE_ECO_SELFTEST_DIR)/layers.log \
	  || { tail -5 $(SPARE_ECO_SELFTEST_DIR)/layers.log; echo "FAIL selftest: the layer comparison stopped for another reason"; exit 1; }
	@if PYTHONDONTWRITEBYTECODE=1 $${PYTHON_EXE:-python3} scripts/spare_eco_picture.py $(FINAL_DEF) $(FINAL_DEF) \
	    $(SPARE_ECO_DIR)/rerouted_nets.txt $(SPARE_ECO_SELFTEST_DIR)/picture.png --platform $(FLOW_HOME)/platforms/asap7 \
	    > $(SPARE_ECO_SELFTEST_DIR)/picture.log 2>&1; then \
	  echo "FAIL selftest: the picture took a layout without a change"; exit 1; fi
	@grep "^FAIL spare_eco_picture: no spare changed its connections" $(SPARE_ECO_SELFTEST_DIR)/picture.log \
	  || { tail -5 $(SPARE_ECO_SELFTEST_DIR)/picture.log; echo "FAIL selftest: the picture stopped for another reason"; exit 1; }
	@if $(PYTHON) scripts/manifest.py check runs/manifest_2.0.txt netlist=$(SPARE_ECO_FINAL_V) def=$(FINAL_DEF) \
	    gds=$(FINAL_GDS) > $(SPARE_ECO_SELFTEST_DIR)/manifest.log 2>&1; then \
	  echo "FAIL selftest: the 2.0 manifest passed the 2.1 netlist"; exit 1; fi
	@grep "^FAIL netlist" $(SPARE_ECO_SELFTEST_DIR)/manifest.log \
	  || { cat $(SPARE_ECO_SELFTEST_DIR)/manifest.log; echo "FAIL selftest: the manifest check stopped for another reason"; exit 1; }
	@echo "spare-eco-selftest: every check failed on its bad input"

.PHONY: spare-eco-selftest

# ------------------------------------------------------------------------------
# Release manifest
# ------------------------------------------------------------------------------

# The 2.0 netlist, DEF and GDS as the release build made them; the metal-only
# ECO of release 2.1 starts from exactly these.
manifest-2.0: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_V)
	$(PYTHON) scripts/manifest.py check runs/manifest_2.0.txt \
	  netlist=$(FINAL_V) def=$(FINAL_DEF) gds=$(FINAL_GDS)

.PHONY: manifest-2.0

# The 2.1 netlist, DEF and GDS as the release build of run r21-rel made them
manifest-2.1: $(SPARE_ECO_FINAL_DEF) $(SPARE_ECO_FINAL_GDS) $(SPARE_ECO_FINAL_V)
	$(PYTHON) scripts/manifest.py check runs/manifest_2.1.txt \
	  netlist=$(SPARE_ECO_FINAL_V) def=$(SPARE_ECO_FINAL_DEF) gds=$(SPARE_ECO_FINAL_GDS)

.PHONY: manifest-2.1
