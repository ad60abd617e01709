# ==============================================================================
# ports.mk
# Boundary timing figures of the routed block, port by port
# ==============================================================================

# The worst slack through each port group in mode func, one router session a
# corner, on the hand-off views (the final layout and the sign-off's
# parasitics) under the constraints that the sign-off reads. The logs give the
# integration notes' section 6.2 table and, for release 2.0, its own.

PORTS_DIR     := $(BUILD)/ports
PORTS_CORNERS := SS TT FF
PORTS_LOGS    := $(foreach corner,$(PORTS_CORNERS),$(PORTS_DIR)/ports_$(corner).log)

.PHONY: port-figures port-figures-selftest

ports_env = PORTS_ODB=$(VIEWS_DIR)/$(TOP).odb PORTS_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef \
  PORTS_LIBS="$(call views_libs,$(1))" PORTS_CORNER=$(1) PORTS_SDC=$(2)

$(PORTS_DIR)/ports_%.log: scripts/port_figures.tcl $(FUNC_SDC) FORCE
	@test -e $(VIEWS_PASS) || { echo "port_figures: the views come first (make views)"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	@rm -f $@
	$(call views_session,scripts/port_figures.tcl,$@.part,$(call ports_env,$*,$(FUNC_SDC)))
	@grep -q "^port_figures: $* done, 9 rows" $@.part || { tail -20 $@.part; exit 1; }
	@mv $@.part $@

port-figures: $(PORTS_LOGS)
	@grep -h "^port_figures:" $(PORTS_LOGS)

# Constraints with clocks and no port budgets leave every group without a
# constrained path, and the search must fail on them.
port-figures-selftest:
	@test -e $(VIEWS_PASS) || { echo "port_figures: the views come first (make views)"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	@if ( $(call views_session,scripts/port_figures.tcl,$(PORTS_DIR)/selftest.log, \
	    $(call ports_env,SS,tests/cases/ports_no_budgets.sdc)) ) > /dev/null; then \
	  echo "port_figures: selftest FAILED, the search passed without port budgets"; exit 1; \
	fi
	@grep -q "^port_figures: SS failed, 0 rows of 9" $(PORTS_DIR)/selftest.log \
	  || { tail -20 $(PORTS_DIR)/selftest.log; echo "port_figures: selftest FAILED, no failure line"; exit 1; }
	@echo "port_figures: selftest passed, the search fails without port budgets"
