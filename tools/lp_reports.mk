# ============================================================================
# lp_reports.mk
# Tool command lines of the release 3.0 reports
# ============================================================================

# Read by scripts/lp.mk. No layout stage reads this file.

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
