# ============================================================================
# poppy.mk
# Simulator command lines of the project checks
# ============================================================================

POPPY ?= poppy

POPPY_THREADS ?= 4

# The benches end themselves, so the time-out in seconds only catches a hang.
POPPY_TIMEOUT ?= 1800

POPPY_RUN = timeout $(POPPY_TIMEOUT) $(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS)

# A file list names cell models as libraries, so that only the cells in use
# are elaborated.
simulator_library = -v $(1)

# Four-state run: $(1) file list, $(2) top, $(3) log, $(4) plusargs. The
# simulator exits 1 on $error.
simulate_four_state = $(POPPY_RUN) -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1

# Gate-level netlists run with the models' specify blocks off.
simulate_netlist_four_state = $(POPPY_RUN) -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1

# One run of the bench: $(1) file list, $(2) top, $(3) log, $(4) plusargs.
# The bench and the RTL set no time unit, so they take 1ns/1ps as in the
# Verilator build. At the simulator's default every delay under 1 ns rounds
# to 0, and reset_core, drift and scan then fail on races.
#
# Every variable starts at 0, also as in the Verilator build. From X, each
# write clock gate of the register files latches an unknown enable before the
# first core_clk edge, and passes that edge as 0 to X, which the macro clock
# check counts as an edge without access.
simulate_bench = $(POPPY_RUN) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --x-initial 0 $(4) > $(3) 2>&1

# The simulator's command name, and a setting that points it at a folder
# where it is missing, for the selftest that needs the simulator absent
simulator_name   = $(notdir $(POPPY))
simulator_absent = POPPY=$(1)/$(notdir $(POPPY))
