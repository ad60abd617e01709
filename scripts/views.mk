# ==============================================================================
# views.mk
# Hand-off views of the routed block
# ==============================================================================

VIEWS_DIR  ?= $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_LOGS)/work

include tools/views.mk

# The final layout and the sign-off's parasitics are taken as they stand.
# Their files are named in recipes only, so that asking for the views never
# starts the layout flow or the sign-off again.
VIEWS_FROM       = $(FINAL_DIR)
VIEWS_KINDS     := odb def gds v
VIEWS_CORNERS   := SS TT FF
VIEWS_MODES     := func scan_shift

# The views carry the parasitics that the sign-off timed, one file a corner,
# and not the flow's own extraction in build/final.
VIEWS_EXTRACTED  = $(SIGNOFF_DIR)/parasitics
VIEWS_INPUTS     = $(foreach kind,$(VIEWS_KINDS),$(VIEWS_FROM)/$(TOP).$(kind)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_EXTRACTED)/$(corner).spef)

VIEWS_COPIED    := $(foreach kind,$(VIEWS_KINDS),$(VIEWS_DIR)/$(TOP).$(kind))
VIEWS_SPEF      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LEF       := $(VIEWS_DIR)/$(TOP).lef
VIEWS_PG        := $(VIEWS_DIR)/$(TOP)_pg.v
VIEWS_SDC       := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_LIBERTY   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_ALL       := $(VIEWS_COPIED) $(VIEWS_SPEF) $(VIEWS_LEF) $(VIEWS_PG) $(VIEWS_SDC) $(VIEWS_LIBERTY)
VIEWS_STAMP     := $(VIEWS_LOGS)/inputs.sha256
VIEWS_PASS      := $(VIEWS_LOGS)/check.pass

.PHONY: views views-arcs

# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

VIEWS_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(KIT_LEF)/$(macro).lef)

# Liberty of one corner, every threshold flavour and the macros' typical
# views. The kit holds a later SIMPLE_RVT_FF file beside the one the flow
# reads, so the first of each group is taken.
views_libs = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*))))) $(MACRO_LIBS)

# The plan places the reserved M7 tracks at 0.016 + 0.064 k um from the die
# origin (Typhoon-CST floorplan and power grid, section 5.2).
VIEWS_M7_PHASE  = $(shell sed -n 's/^export M7_RESERVED_PHASE *= *//p' flow/config.mk)
VIEWS_M7_TRACKS = 0.016 0.064

VIEWS_COMMON = VIEWS_ODB=$(VIEWS_DIR)/$(TOP).odb

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The stamp holds the sha256 of the final layout, the parasitics and the view
# scripts, and is rewritten only when that changes. The arc report reads the
# views and does not make them.
VIEWS_SCRIPTS = $(filter-out scripts/views/arcs.tcl,$(wildcard scripts/views/*.tcl))

$(VIEWS_STAMP): FORCE
	@mkdir -p $(VIEWS_LOGS)
	@for file in $(filter $(VIEWS_FROM)/%,$(VIEWS_INPUTS)); do \
	  test -s $$file || { echo "views: $$file is missing; the final layout comes first (make gds)"; exit 1; }; \
	done
	@for file in $(filter $(VIEWS_EXTRACTED)/%,$(VIEWS_INPUTS)); do \
	  test -s $$file || { echo "views: $$file is missing; the sign-off's extraction comes first (make signoff-run)"; exit 1; }; \
	done
	@test "$(VIEWS_M7_PHASE)" != "" || { echo "views: flow/config.mk sets no M7_RESERVED_PHASE"; exit 1; }
	@$(foreach corner,$(VIEWS_CORNERS),test $(words $(call views_libs,$(corner))) -eq 17 \
	  || { echo "views: the kit's Liberty of $(corner) is incomplete"; exit 1; };)
	@{ echo '$(VIEWS_M7_PHASE)'; sha256sum $(VIEWS_INPUTS) $(VIEWS_SCRIPTS) scripts/views.mk tools/views.mk; } \
	  | sha256sum > $@.new; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Views taken as they are
# ------------------------------------------------------------------------------

$(VIEWS_COPIED): $(VIEWS_DIR)/$(TOP).%: $(VIEWS_STAMP)
	cp $(VIEWS_FROM)/$(TOP).$* $@

$(VIEWS_SPEF): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_STAMP)
	cp $(VIEWS_EXTRACTED)/$*.spef $@

# ------------------------------------------------------------------------------
# LEF abstract and netlist with supply pins
# ------------------------------------------------------------------------------

$(VIEWS_LEF) $(VIEWS_PG) &: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP).odb scripts/views/abstract.tcl
	@rm -f $(VIEWS_LEF) $(VIEWS_PG)
	$(call views_session,scripts/views/abstract.tcl,$(VIEWS_LOGS)/abstract.log, \
	  $(VIEWS_COMMON) VIEWS_LEF=$(VIEWS_LEF) VIEWS_PG_NETLIST=$(VIEWS_PG) VIEWS_M7_PHASE=$(VIEWS_M7_PHASE))
	@grep -h "^views:" $(VIEWS_LOGS)/abstract.log

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

# The reference registers of the port delays are found at the slow corner.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP)_SS.spef scripts/views/sdc.tcl
	$(call views_session,scripts/views/sdc.tcl,$(VIEWS_LOGS)/sdc_$*.log, \
	  $(VIEWS_COMMON) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef VIEWS_LIBS="$(call views_libs,SS)" VIEWS_CORNER=SS \
	  VIEWS_MODE=$* VIEWS_MODE_SDC=$< VIEWS_SDC=$@)
	@grep -h "^views_sdc:" $(VIEWS_LOGS)/sdc_$*.log

# ------------------------------------------------------------------------------
# Liberty of each corner
# ------------------------------------------------------------------------------

# Functional mode, one session a corner, with that corner's parasitics.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP).odb \
    $(VIEWS_DIR)/$(TOP)_%.spef scripts/views/liberty.tcl
	$(call views_session,scripts/views/liberty.tcl,$(VIEWS_LOGS)/liberty_$*.log, \
	  $(VIEWS_COMMON) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_LIBS="$(call views_libs,$*)" VIEWS_CORNER=$* \
	  VIEWS_SDC=$< VIEWS_LIB=$@ VIEWS_WORK=$(VIEWS_WORK) VIEWS_HELPER=/opt/signoff/sdc.tcl)
	@grep -h "^views_liberty:\|^worst slack" $(VIEWS_LOGS)/liberty_$*.log

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

VIEWS_CHECK_ENV = VIEWS_TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_LEFS="$(VIEWS_LEFS)"

# A part whose log lacks its pass line fails, and so does an SDC or SPEF
# whose reading gives any warning or error.
views_check = $(call views_session,scripts/views_check.tcl,$(VIEWS_LOGS)/check_$(1).log,$(VIEWS_CHECK_ENV) VIEWS_CHECK=$(2) $(3)); \
  grep -q "^views_check: $(2) pass" $(VIEWS_LOGS)/check_$(1).log || { tail -20 $(VIEWS_LOGS)/check_$(1).log; exit 1; }; \
  grep -h "^views_check:" $(VIEWS_LOGS)/check_$(1).log

# $(1) log, $(2) reading command, $(3) view named in the message
views_quiet = awk '/$(2) .* begins/ { inside = 1; next } /$(2) .* ends/ { inside = 0 } \
  inside && /WARNING|ERROR|Warning|Error/ { print; bad = 1 } END { exit bad }' $(VIEWS_LOGS)/check_$(1).log \
  || { echo "views: the $(3) gave the lines above"; exit 1; }

$(VIEWS_PASS): $(VIEWS_ALL) scripts/views_check.tcl
	@rm -f $@
	@$(call views_check,abstract,abstract,VIEWS_TECH_LEF=$(firstword $(VIEWS_LEFS)) \
	  VIEWS_M7_TRACKS="$(VIEWS_M7_TRACKS)" VIEWS_M7_PHASE=$(VIEWS_M7_PHASE) \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_PROBE_OUTPUT=eng_rsp_valid)
	@$(foreach mode,$(VIEWS_MODES),$(call views_check,$(mode),netlist,VIEWS_LIBS="$(call views_libs,SS)" \
	  VIEWS_CORNER=SS VIEWS_MODE=$(mode)); $(call views_quiet,$(mode),read_sdc,$(mode) SDC);)
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_check,spef_$(corner),parasitics,VIEWS_LIBS="$(call views_libs,$(corner))" \
	  VIEWS_CORNER=$(corner)); $(call views_quiet,spef_$(corner),read_spef,$(corner) SPEF);)
	@$(call views_check,supply,supply,)
	@$(call views_check,odb,layout,VIEWS_LAYOUT=odb)
	@env $(VIEWS_CHECK_ENV) VIEWS_CHECK=layout VIEWS_LAYOUT=def openroad -no_splash -threads $(THREADS) \
	  -exit scripts/views_check.tcl > $(VIEWS_LOGS)/check_def.log 2>&1 || { tail -20 $(VIEWS_LOGS)/check_def.log; exit 1; }
	@grep -q "^views_check: layout pass" $(VIEWS_LOGS)/check_def.log || { tail -20 $(VIEWS_LOGS)/check_def.log; exit 1; }
	@grep -h "^views_check:" $(VIEWS_LOGS)/check_def.log
	@PYTHONDONTWRITEBYTECODE=1 $${PYTHON_EXE:-python3} -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cells(); \
	  empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty()); \
	  print("views_check: gds top %s, %d cells, %.3f x %.3f um, empty cells %s" % \
	    (" ".join(cell.name for cell in top), layout.cells(), top[0].dbbox().width(), top[0].dbbox().height(), " ".join(empty) or "none")); \
	  sys.exit(len(top) != 1 or top[0].name != sys.argv[2])' $(VIEWS_DIR)/$(TOP).gds $(TOP) \
	  | tee $(VIEWS_LOGS)/check_gds.log
	@touch $@

views: $(VIEWS_PASS)
	@ls -l $(VIEWS_ALL) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# ------------------------------------------------------------------------------
# Liberty arcs against flat timing
# ------------------------------------------------------------------------------

# A report on the built views, one corner at a time: the flat session times
# the routed block with the corner's SPEF, and the model session the Liberty
# view in a top of its own, under the func view's constraints.
VIEWS_ARCS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/arcs_$(corner).log)

views_arcs_env = VIEWS_TOP=$(TOP) VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs,$(1))" \
  VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEWS_FLAT=$(VIEWS_WORK)/arcs_flat_$(1).txt VIEWS_WORK=$(VIEWS_WORK)

$(VIEWS_LOGS)/arcs_%.log: $(VIEWS_PASS) scripts/views/arcs.tcl
	@rm -f $@ $(VIEWS_WORK)/arcs_flat_$*.txt
	$(call views_session,scripts/views/arcs.tcl,$(VIEWS_LOGS)/arcs_flat_$*.log, \
	  $(call views_arcs_env,$*) VIEWS_ARCS_SIDE=flat VIEWS_ODB=$(VIEWS_DIR)/$(TOP).odb VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef)
	$(call views_session,scripts/views/arcs.tcl,$@.part, \
	  $(call views_arcs_env,$*) VIEWS_ARCS_SIDE=model VIEWS_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v)
	@grep -q "^views_arcs: $* .* port arcs compared" $@.part || { tail -20 $@.part; exit 1; }
	@mv $@.part $@
	@grep -h "^views_arcs:" $@

views-arcs: $(VIEWS_ARCS)
