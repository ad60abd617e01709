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

