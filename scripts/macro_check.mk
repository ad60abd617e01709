# ==============================================================================
# macro_check.mk
# Macro clock gating check over the bench runs
# ==============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# The simulator's command lines come with the tool settings, which the
# Makefile has read already.
MACRO_CHECK_TOOL_MK ?= tools/tools.mk
ifndef simulate_bench
-include $(MACRO_CHECK_TOOL_MK)
endif

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# MACRO_CHECK_SRC is the folder of the source, testbench and design.json,
# such as the 3.0 copy under build/lp/src, and MACRO_CHECK_RTL may point at
# a copy of its rtl/, such as a mutant.
MACRO_CHECK_DIR     ?= $(BUILD)/macro_check
MACRO_CHECK_SRC     ?= .
MACRO_CHECK_RTL     ?= $(MACRO_CHECK_SRC)/rtl
MACRO_CHECK_SOURCES  = $(MACRO_CHECK_RTL)/typhoon_pkg.sv \
                       $(filter-out %/typhoon_pkg.sv,$(sort $(wildcard $(MACRO_CHECK_RTL)/*.sv)))
MACRO_CHECK_MODELS   = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_CHECK_BENCH    = $(addprefix $(MACRO_CHECK_SRC)/,macros/fakeregfile_64x64.sv macros/fakeram_256x64.sv \
                       tb/typhoon_ref_pkg.sv tb/typhoon_cst_if.sv tb/typhoon_cst_tb.sv tb/typhoon_macro_check.sv)

# Every run of design.json, each with the plusargs given there
MACRO_CHECK_TESTS   ?= workload phases latency reset_core reset_ca drift starts predict wrap refresh mrw scan

.PHONY: macro-check macro-check-selftest

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when it exits 0, the check has judged a macro clock edge, no
# line reads BENCH FAIL and the bench ends with BENCH PASS. The check prints
# nothing more on a pass.
macro-check:
	@$(if $(value simulate_bench),true,{ echo "FAIL macro-check: no simulator command line in $(MACRO_CHECK_TOOL_MK)"; exit 2; })
	@test -f $(MACRO_CHECK_RTL)/typhoon_pkg.sv || { echo "FAIL macro-check: no RTL in $(MACRO_CHECK_RTL)"; exit 2; }
	@test -n "$(MACRO_CHECK_MODELS)" || { echo "FAIL macro-check: no cell models under $(FLOW_HOME)"; exit 2; }
	@mkdir -p $(MACRO_CHECK_DIR)
	@rm -f $(MACRO_CHECK_DIR)/*.log $(MACRO_CHECK_DIR)/results.txt

	@{ printf '%s\n' $(MACRO_CHECK_SOURCES); \
	   for model in $(MACRO_CHECK_MODELS); do echo "$(call simulator_library,$$model)"; done; \
	   printf '%s\n' $(MACRO_CHECK_BENCH); } > $(MACRO_CHECK_DIR)/bench.f

	@$(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  chosen = [run for test in sys.argv[2:] for run in runs if run.split()[0] == "+test=" + test]; \
	  print("\n".join(chosen)); sys.exit(0 if len(chosen) == len(sys.argv) - 2 else 1)' \
	  $(MACRO_CHECK_SRC)/design.json $(MACRO_CHECK_TESTS) > $(MACRO_CHECK_DIR)/runs.txt \
	  || { echo "FAIL macro-check: not every run of '$(MACRO_CHECK_TESTS)' is in $(MACRO_CHECK_SRC)/design.json once"; exit 2; }

	@while read -r plusargs; do \
	  name=$${plusargs%% *}; name=$${name#+test=}; log=$(MACRO_CHECK_DIR)/$$name.log; \
	  $(call simulate_bench,$(MACRO_CHECK_DIR)/bench.f,typhoon_cst_tb,$$log,$$plusargs) < /dev/null; code=$$?; \
	  first=$$(grep -m1 '^macro clock check: first edge' $$log); \
	  failures=$$(grep -c '^BENCH FAIL' $$log); \
	  if [ $$code -eq 0 ] && [ -n "$$first" ] && [ $$failures -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS macro-check $$name: $${first#macro clock check: }"; \
	  else \
	    echo "FAIL macro-check $$name: exit $$code, $$failures BENCH FAIL lines, log $$log"; \
	    grep -m3 '^BENCH FAIL' $$log || tail -3 $$log; \
	  fi | tee -a $(MACRO_CHECK_DIR)/results.txt; \
	done < $(MACRO_CHECK_DIR)/runs.txt

	@passed=$$(grep -c '^PASS' $(MACRO_CHECK_DIR)/results.txt); failed=$$(grep -c '^FAIL' $(MACRO_CHECK_DIR)/results.txt); \
	  echo "macro-check: $$passed of $(words $(MACRO_CHECK_TESTS)) runs passed, $$failed failed"; \
	  test $$failed -eq 0 -a $$passed -eq $(words $(MACRO_CHECK_TESTS))

# ------------------------------------------------------------------------------
# Bad input must fail
# ------------------------------------------------------------------------------

# The RTL is copied with the test enable of the register files' write clock
# gate held at 1, and one run must then fail on edges without access.
MACRO_CHECK_MUTANT := $(MACRO_CHECK_DIR)/mutant

macro-check-selftest:
	@rm -rf $(MACRO_CHECK_MUTANT)
	@mkdir -p $(MACRO_CHECK_MUTANT)
	@cp -r $(MACRO_CHECK_RTL) $(MACRO_CHECK_MUTANT)/rtl
	@patch -s -p1 -d $(MACRO_CHECK_MUTANT) < tests/cases/macro_gate_test_enable.patch
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) macro-check \
	    MACRO_CHECK_SRC=$(MACRO_CHECK_SRC) MACRO_CHECK_RTL=$(MACRO_CHECK_MUTANT)/rtl MACRO_CHECK_DIR=$(MACRO_CHECK_MUTANT)/runs MACRO_CHECK_TESTS=latency \
	    > $(MACRO_CHECK_MUTANT)/macro_check.log 2>&1; then \
	  cat $(MACRO_CHECK_MUTANT)/macro_check.log; echo "FAIL selftest: macro-check passed on the mutant"; exit 1; fi
	@cat $(MACRO_CHECK_MUTANT)/macro_check.log
	@grep -q 'macro clock edge without access' $(MACRO_CHECK_MUTANT)/macro_check.log \
	  || { echo "FAIL selftest: macro-check failed on the mutant without an edge without access"; exit 1; }
	@echo "macro-check refused the mutant"
