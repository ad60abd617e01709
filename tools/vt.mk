# ============================================================================
# vt.mk
# Threshold recovery pass on the routed database
# ============================================================================

# $(1) input stage, $(2) output stage, $(3) SDC of the mode, $(4) further
# settings of flow/lp/vt_swap.tcl
flow_vt_swap = env VT_INPUT=$(1) VT_OUTPUT=$(2) VT_SDC=$(abspath $(3)) $(4) \
  $(FLOW_MAKE) $(FLOW_KEEP_CTS) run RUN_SCRIPT=$(abspath flow/lp/vt_swap.tcl) RUN_LOG_NAME_STEM=$(2) \
  > $(FLOW_WORK)/$(2).log 2>&1 || { tail -30 $(FLOW_WORK)/$(2).log; exit 1; }; \
  grep -h "^vt_swap:" $(FLOW_WORK)/$(2).log
