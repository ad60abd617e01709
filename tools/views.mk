# ============================================================================
# views.mk
# Command line of the hand-off view sessions
# ============================================================================

# One session of the layout tool: $(1) script, $(2) log, $(3) settings.
# The log's last lines are shown when the session fails.
views_session = env $(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
