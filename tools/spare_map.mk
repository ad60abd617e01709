# ============================================================================
# spare_map.mk
# Command line that maps ECO cones onto spare gates
# ============================================================================

# Cones of a metal-only ECO mapped onto the spare gates by gatesyn, every
# other cell of the LVT libraries set dont_use: $(1) module of the cones,
# $(2) list of the dont_use cells, $(3) mapped netlist, $(4) log. The spare
# gates are LVT. This file stays apart from tools.mk, whose content the
# stamps of the released builds cover.
SPARE_MAP_LIBS = $(call slow_libs,LVT)

map_spare_cones = $(GATESYN) --run-record $(3).run.json --top cones $(foreach lib,$(SPARE_MAP_LIBS),--lib $(lib)) \
  $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(1) > $(4) 2>&1
