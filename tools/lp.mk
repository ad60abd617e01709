# ============================================================================
# lp.mk
# Tool settings of release 3.0: clock-gated synthesis, layout flow
# ============================================================================

# Read by scripts/lp.mk. Only release 3.0 reads this file, so a change here
# redoes no stage of releases 1.0 to 2.1.

SYNTH_GATING_MARGIN_PS := 95
SYNTH_UNGATED          := power/ungated.txt

# The synthesis stamp reads tools/synth.tcl and tools/tools.mk; the content
# of the files that only 3.0 reads joins its settings.
SYNTH_SETTINGS += clock-gating $(SYNTH_GATING_MARGIN_PS) \
  $(shell cat tools/synth_lp.tcl tools/lp.mk $(wildcard $(SYNTH_UNGATED)) | sha256sum | cut -c1-16)

synthesize = $(call synthesize_gated,$(1),$(2),$(3))

# $(1) output folder, $(2) sources, $(3) SDC
synthesize_gated = SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(1) \
  SYNTH_VT="$(SYNTH_VT)" SYNTH_MACROS="$(MACRO_NAMES)" \
  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
  SYNTH_GATING_MARGIN_PS=$(SYNTH_GATING_MARGIN_PS) SYNTH_UNGATED=$(abspath $(SYNTH_UNGATED)) \
  $(GATESYN) --run-record $(1)/run.json tools/synth_lp.tcl > $(1)/synth.log 2>&1

# The flow reads the release's own configuration, which includes the
# grade's.
FLOW_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lp/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))

# The routed repair pads only the ends that miss its margin, as for 2.0.
ECO_HOLD_SETTING = ECO_HOLD_OPTIONS=-hold_missed_only

# Shift-mode hold before detailed routing, one constraint file a session:
# $(1) database, $(2) SDC, $(3) label, $(4) log. The router's own end
# checks fail on the hold misses that this report is there to show, so the
# script's PASS line decides.
# The flow's fast-corner files: the kit holds two dates of the RVT SIMPLE
# library, and the flow reads the older.
fast_libs = $(foreach file,AO_$(1)_FF_nldm_211120.lib.gz INVBUF_$(1)_FF_nldm_220122.lib.gz OA_$(1)_FF_nldm_211120.lib.gz \
  SIMPLE_$(1)_FF_nldm_211120.lib.gz SEQ_$(1)_FF_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(file))
SHIFT_FAST_LIBS = $(foreach flavour,LVT RVT SLVT,$(call fast_libs,$(flavour))) $(MACRO_LIBS)

shift_hold = SHIFT_ODB=$(1) SHIFT_SDC=$(abspath $(2)) SHIFT_LABEL=$(3) SHIFT_LIBS="$(SHIFT_FAST_LIBS)" \
  SHIFT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TYPHOON_PERIOD_PS=$(TYPHOON_PERIOD_PS) \
  $(LAYPNR) -threads $(THREADS) --no-guess -exit scripts/shift_hold_compare.tcl > $(4) 2>&1; \
  grep -q "^PASS shift-hold: $(3)$$" $(4) || { tail -20 $(4); exit 1; }; \
  grep -h "^shift-hold:" $(4)
