# ==============================================================================
# eco.mk
# Release 1.1 by functional ECO on release 1.0
# ==============================================================================

# The RTL and testbench of release 1.0 stay as they are. The change comes as
# patches in eco/, applied in name order to a copy of rtl/, tb/, macros/ and
# design.json under the build folder. The copy is synthesized, and the ECO
# takes its new cells from that netlist into the final database of 1.0.

ECO_NAME    := eco1
ECO_DIR     := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_SRC)/design.json
# The patches change files of rtl/ and add none, so the copy's sources are
# named before it exists.
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SIGNOFF := signoff/$(TOP)_$(ECO_NAME).toml

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

ECO_PATCH_TCL := $(ECO_DIR)/patch/$(TOP)_patch.tcl
ECO_WORK      := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_FINAL_V   := $(ECO_FINAL_DIR)/$(TOP).v
ECO_FINAL_SPEF := $(ECO_FINAL_DIR)/$(TOP).spef

.PHONY: eco-source eco-synth eco-patch eco-layout eco-gds signoff-eco signoff-eco-run bench-eco eco-patch-selftest eco-layout-selftest eco-paths eco-picture

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

ECO_ORIGINALS = $(RTL) $(sort $(wildcard tb/*.sv macros/*.sv)) design.json

$(STAMPS)/eco-source: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES) scripts/eco_design.py,)

# Paths in the copied design.json are rewritten to point into the copy.
$(ECO_DESIGN): $(STAMPS)/eco-source
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb macros design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; rm -f $(ECO_SRC)/design.json; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------------------

$(STAMPS)/eco-synth: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco-synth
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@
	@echo "synthesis of the patched copy into $(ECO_SYNTH_DIR)"
	@$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL),$(FUNC_SDC)) || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The cells that the change needs, taken from the patched netlist against the
# final netlist of 1.0.
ECO_REGISTERS := eco/registers.txt

$(ECO_PATCH_TCL): $(ECO_SYNTH_NETLIST) $(FINAL_V) $(ECO_REGISTERS) scripts/eco_patch.py
	@mkdir -p $(dir $@)
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py $(ECO_SYNTH_NETLIST) $(FINAL_V) $@ --registers $(ECO_REGISTERS) \
	  --liberty $(CHECK_LIBS) > $(dir $@)patch.log 2>&1 || { tail -20 $(dir $@)patch.log; exit 1; }
	@grep -v "eco-patch: changed" $(dir $@)patch.log

eco-patch: $(ECO_PATCH_TCL)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The ECO runs as a variant of the flow beside the released one, so that the
# flow's final report and GDS merge serve it unchanged. Its start is the final
# database of 1.0, which it never writes.
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_FLOW_MAKE     = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_NAME)
ECO_RECORD       := $(ECO_DIR)/eco_record.txt
ECO_FILL_ODB     := $(ECO_FLOW_RESULTS)/6_1_fill.odb

$(STAMPS)/eco-layout: $(ECO_PATCH_TCL) $(FINAL_ODB) FORCE
	$(call stamp,$(ECO_PATCH_TCL) $(FINAL_ODB) eco/functional_eco.tcl $(FLOW_INPUTS),$(FLOW_SETTINGS))

$(ECO_FILL_ODB): $(STAMPS)/eco-layout
	@rm -rf $(ECO_FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_NAME) $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO_NAME)
	@mkdir -p $(ECO_FLOW_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_FLOW_RESULTS)/
	env ECO_START_ODB=$(abspath $(FINAL_ODB)) ECO_PATCH_TCL=$(abspath $(ECO_PATCH_TCL)) ECO_OUTPUT=6_1_fill \
	  ECO_RECORD=$(abspath $(ECO_RECORD)) ECO_SDC=$(abspath $(FUNC_SDC)) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/functional_eco.tcl) RUN_LOG_NAME_STEM=6_0_functional_eco \
	  > $(ECO_DIR)/layout.log 2>&1 || { tail -30 $(ECO_DIR)/layout.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/layout.log | grep -v "^eco: placed\|^eco: clock of" | tail -20
	@test -f $@

eco-layout: $(ECO_FILL_ODB)

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_V) $(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) &: $(ECO_FILL_ODB)
	@rm -rf $(ECO_FINAL_DIR)
	@mkdir -p $(ECO_FINAL_DIR)
	$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/final.log; exit 1; }
	$(call write_def,$(ECO_FLOW_RESULTS)/6_final.odb,$(ECO_FINAL_DEF),$(ECO_FINAL_DIR)/write_def.log)
	cp $(ECO_FLOW_RESULTS)/6_final.odb $(ECO_FINAL_ODB)
	cp $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_FLOW_RESULTS)/6_final.v $(ECO_FINAL_V)
	cp $(ECO_FLOW_RESULTS)/6_final.spef $(ECO_FINAL_SPEF)

eco-gds: $(ECO_FINAL_GDS)

# ------------------------------------------------------------------------------
# Sign-off of release 1.1
# ------------------------------------------------------------------------------

# The ECO configuration judges the 1.1 layout; the project's scripts run on
# its netlist, DEF and parasitics and on the patched RTL, as for 1.0. Sign-off
# compares with scan_en at 0, so the scan shift run is what shows the chains
# whole.
ECO_SIGNOFF_DIR  := $(ECO_DIR)/signoff
ECO_METRICS_DIR  := $(ECO_DIR)/metrics
ECO_SIGNOFF_SPEF  = $(foreach corner,SS TT FF,METRICS_SPEF_$(corner)=$(ECO_SIGNOFF_DIR)/parasitics/$(corner).spef)

signoff-eco-run: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(FINAL_DEF)
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) 2>&1 | tee $(ECO_DIR)/signoff.log

signoff-eco:
	@status=0; \
	  $(MAKE) --no-print-directory pin-order PIN_ORDER_DIR=$(ECO_FINAL_DIR) || status=1; \
	  $(MAKE) --no-print-directory signoff-eco-run || status=1; \
	  $(MAKE) --no-print-directory eco-paths || status=1; \
	  $(MAKE) --no-print-directory eco-picture || status=1; \
	  $(MAKE) --no-print-directory $(FLOORPLAN_DEF) || status=1; \
	  $(MAKE) --no-print-directory metrics METRICS_DIR=$(ECO_METRICS_DIR) RTL="$(ECO_RTL)" \
	    METRICS_DEF=$(ECO_FINAL_DEF) METRICS_TREE_DEF=$(ECO_FINAL_DEF) METRICS_NETLIST=$(ECO_FINAL_V) \
	    METRICS_UTIL_DEF=$(FLOORPLAN_DEF) $(ECO_SIGNOFF_SPEF) || status=1; \
	  $(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views \
	    SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) || status=1; \
	  exit $$status

# CI's checks of the patched copy: lock, design, bench, coverage and mutants.
CI_ECO_CHECKS ?= lock,design,bench,coverage,mutants

bench-eco: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF) --only $(CI_ECO_CHECKS) --out $(ECO_DIR)/signoff_bench

# The patch must stop on a list that names an unchanged register.
eco-patch-selftest: $(ECO_SYNTH_NETLIST) $(FINAL_V)
	@mkdir -p $(ECO_DIR)/selftest
	@if $(PYTHON) scripts/eco_patch.py $(ECO_SYNTH_NETLIST) $(FINAL_V) $(ECO_DIR)/selftest/patch.tcl \
	    --registers tests/cases/eco_registers_extra.txt --liberty $(CHECK_LIBS) > $(ECO_DIR)/selftest/patch.log 2>&1; then \
	  echo "FAIL selftest: the patch took a list with an unchanged register"; exit 1; fi
	@grep "^FAIL eco-patch: listed registers do not change: u_engine_port.eng_pred_data" $(ECO_DIR)/selftest/patch.log \
	  || { tail -5 $(ECO_DIR)/selftest/patch.log; echo "FAIL selftest: the patch stopped for another reason"; exit 1; }

# The ECO must stop on a patch that moves a scan input of 1.0.
ECO_SELFTEST_VARIANT := $(ECO_NAME)_selftest

eco-layout-selftest: $(FINAL_ODB)
	@mkdir -p $(ECO_DIR)/selftest $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_SELFTEST_VARIANT)
	@if env ECO_START_ODB=$(abspath $(FINAL_ODB)) ECO_PATCH_TCL=$(abspath tests/cases/eco_patch_scan_moved.tcl) \
	    ECO_OUTPUT=6_1_fill ECO_RECORD=$(abspath $(ECO_DIR)/selftest/eco_record.txt) ECO_SDC=$(abspath $(FUNC_SDC)) \
	    $(FLOW_MAKE) FLOW_VARIANT=$(ECO_SELFTEST_VARIANT) run RUN_SCRIPT=$(abspath eco/functional_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_0_functional_eco > $(ECO_DIR)/selftest/layout.log 2>&1; then \
	  echo "FAIL selftest: the ECO took a patch that moves a scan input"; exit 1; fi
	@grep "eco: the scan wiring of 1.0 changed" $(ECO_DIR)/selftest/layout.log \
	  && grep "^scan changed:" $(ECO_DIR)/selftest/eco_record.txt \
	  || { tail -5 $(ECO_DIR)/selftest/layout.log; echo "FAIL selftest: the ECO stopped for another reason"; exit 1; }
	@rm -rf $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_SELFTEST_VARIANT)

# ------------------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------------------

# doc/$(TOP)_$(ECO_NAME).png is a copy of this generated picture, committed
# with its generator.
ECO_PICTURE := $(ECO_FINAL_DIR)/$(TOP)_$(ECO_NAME).png

$(ECO_PICTURE): $(ECO_FINAL_DEF) $(FINAL_DEF) scripts/eco_picture.py scripts/unit_attribution.py
	PYTHONDONTWRITEBYTECODE=1 $${PYTHON_EXE:-python3} scripts/eco_picture.py $(ECO_FINAL_DEF) $(FINAL_DEF) $@ \
	  --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(ECO_FINAL_DIR)/picture.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }

eco-picture: $(ECO_PICTURE)
	@cmp $(ECO_PICTURE) doc/$(TOP)_$(ECO_NAME).png \
	  || { echo "doc/$(TOP)_$(ECO_NAME).png differs from $(ECO_PICTURE)"; exit 1; }
	@echo "doc/$(TOP)_$(ECO_NAME).png matches the ECO's layout"

# ------------------------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------------------------

# Worst setup and hold into and out of the new logic, each mode and corner
# in a session of its own, on the parasitics of the ECO's sign-off.
ECO_PATHS_DIR := $(ECO_DIR)/paths

eco-paths: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_PATHS_DIR)
	@status=0; pids=""; \
	for mode in func scan_shift; do for corner in SS TT FF; do \
	  METRICS_DEF=$(ECO_FINAL_DEF) METRICS_SDC=constraints/$$mode.sdc METRICS_CORNER=$$corner \
	    METRICS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef \
	    $(call metrics_session,scripts/eco_paths.tcl) > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^eco-paths\|^FAIL" $(ECO_PATHS_DIR)/*.log; exit $$status
