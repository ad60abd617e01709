# ============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence tools
# ============================================================================

GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)

THREADS ?= 8

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner Liberty of a threshold flavour
slow_libs = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*)))

MACRO_NAMES := fakeregfile_64x64 fakeram_256x64
MACRO_LIBS  := $(foreach macro,$(MACRO_NAMES),$(KIT_LIB)/$(macro).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT alone until the first timing results ask for SLVT
SYNTH_VT ?= LVT

SYNTH_SETTINGS = $(GATESYN) $(SYNTH_VT) $(MACRO_NAMES) $(SYNTH_PARAMETERS)

# $(1) output folder, $(2) sources, $(3) SDC
synthesize = SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(1) \
  SYNTH_VT="$(SYNTH_VT)" SYNTH_MACROS="$(MACRO_NAMES)" \
  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
  $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

FLOW_WORK    := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base

# The synthesized netlist stands in for the flow's own synthesis.
FLOW_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))

FLOW_SETTINGS = $(FLOW_HOME) $(LAYPNR)

# Without these, every call of the flow would redo synthesis and all after it.
FLOW_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

CHECK_LIBS = $(foreach flavour,LVT RVT SLVT,$(call slow_libs,$(flavour))) $(MACRO_LIBS)

# Placement checks: $(1) database, $(2) output stem. The run fails on an
# unmatched constraint, an unconstrained endpoint, an illegal placement or an
# unconnected supply, and writes the DEF and netlist of the database.
place_check = PLACE_ODB=$(1) PLACE_OUT=$(2) PLACE_SDC=$(abspath $(FUNC_SDC)) \
  PLACE_LIBS="$(CHECK_LIBS)" PLACE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(LAYPNR) -threads $(THREADS) --run-record $(2).run.json --no-guess -exit tools/place_check.tcl > $(2).log 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK_LIBS = $(call slow_libs,LVT) $(call slow_libs,RVT) $(call slow_libs,SLVT) $(MACRO_LIBS)

EQUIVALENCE_INPUTS   = tools/eqcheck.sh
EQUIVALENCE_SETTINGS = $(EQCHECK_LIBS)

# $(1) netlist, $(2) folder, $(3) stages of synthesis, $(4) sources
equivalence = EQCHECK_TOP=$(TOP) EQCHECK_THREADS=$(THREADS) \
  tools/eqcheck.sh $(1) $(2) $(3) $(EQCHECK_LIBS) -- $(4) > $(2).log 2>&1

# ----------------------------------------------------------------------------
# Simulator runs of the project checks
# ----------------------------------------------------------------------------

include tools/poppy.mk

# ----------------------------------------------------------------------------
# Routed database: repair, final views and GDS
# ----------------------------------------------------------------------------

# The speed grade's hold repair pads only the ends that miss its margin
# (the router's -hold_missed_only); releases 1.0 and 1.1 keep the default.
ECO_HOLD_SETTING = $(if $(filter 7200,$(SPEED)),ECO_HOLD_OPTIONS=-hold_missed_only)

# One repair pass: $(1) input stage, $(2) output stage, $(3) SDC of the mode,
# $(4) further settings of flow/eco.tcl
flow_eco = env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_SDC=$(abspath $(3)) $(ECO_HOLD_SETTING) $(4) \
  $(FLOW_MAKE) $(FLOW_KEEP_CTS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$(2) \
  > $(FLOW_WORK)/$(2).log 2>&1 || { tail -30 $(FLOW_WORK)/$(2).log; exit 1; }; \
  grep -h "^eco:" $(FLOW_WORK)/$(2).log

# The flow's final report and GDS merge, from the repaired database. The
# flow's own fill step is not called again, since it would start over from
# the unrepaired routing. $(1) log
flow_final = $(FLOW_MAKE) $(FLOW_KEEP_CTS) do-6_final.sdc do-6_report do-gds > $(1) 2>&1 \
  || { tail -30 $(1); exit 1; }

# DEF of a database: $(1) database, $(2) DEF, $(3) log
write_def = WRITE_DEF_ODB=$(1) WRITE_DEF_OUT=$(2) \
  $(LAYPNR) -threads $(THREADS) --no-guess -exit tools/write_def.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# Worst setup paths by family: $(1) database, $(2) parasitics (placement or
# global_routing), $(3) slack limit in ps, $(4) log, $(5) propagated clocks
path_families = FAMILY_ODB=$(1) FAMILY_PARASITICS=$(2) FAMILY_SLACK_PS=$(3) FAMILY_PROPAGATED=$(5) \
  FAMILY_SDC=$(abspath $(FUNC_SDC)) FAMILY_LIBS="$(CHECK_LIBS)" FAMILY_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(LAYPNR) -threads $(THREADS) --no-guess -exit scripts/path_families.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
