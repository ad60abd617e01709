# ============================================================================
# metrics.mk
# Command lines of the metric and supply sessions in laypnr
# ============================================================================

# A missing laypnr then fails under its own name, not as an empty command.
METRICS_LAYOUT_TOOL ?= $(or $(LAYPNR),laypnr)

# The three skew corners run side by side.
METRICS_THREADS ?= 4

# One session of a metric script: $(1) script. The caller sets the script's
# environment and takes the log.
metrics_session = $(METRICS_LAYOUT_TOOL) -threads $(METRICS_THREADS) -no_splash -exit $(1)

# Lines of the session log that are left out of what a metric shows
METRICS_CHATTER := ^\[(INFO|WARNING) |^Warning: |^generated-by: |^(read|wrote) .* generated-by:

# Supply landing points of a DEF as TOML: $(1) DEF, $(2) TOML, $(3) log
power_sources = LAYOUT_DEF=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_SOURCES_OUT=$(2) \
  $(METRICS_LAYOUT_TOOL) -threads $(METRICS_THREADS) -no_splash --no-guess -exit scripts/power_sources.tcl > $(3) 2>&1
