# ============================================================================
# poppy.mk
# Simulator command lines of the reset runs
# ============================================================================

POPPY ?= poppy

# A file list names cell models as libraries, so that only the cells in use
# are elaborated.
simulator_library = -v $(1)

# Four-state run: $(1) file list, $(2) top, $(3) log. The simulator exits 1
# on $error.
simulate_four_state = $(POPPY) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# Gate-level netlists run with the models' specify blocks off.
simulate_netlist_four_state = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify > $(3) 2>&1
