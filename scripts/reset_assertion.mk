# ==============================================================================
# reset_assertion.mk
# Synchronous flip-flops reached by a reset_sync assertion
# ==============================================================================

RESET_ASSERTION_DIR          := $(BUILD)/reset_assertion
RESET_ASSERTION_SELFTEST_DIR := $(RESET_ASSERTION_DIR)_selftest
RESET_ASSERTION_CASE         := tests/cases/reset_assertion/ca_capture_unregistered.sv

# u_block_reset synchronizes rst_n, the reset of the whole block, which also
# clears every flip-flop that reads the capture. A count that its assertion
# splits is never used, so it is left out of scope.
RESET_ASSERTION_SCOPE := --block-reset u_block_reset

# Flip-flops of the unregistered capture, as name:bits
RESET_ASSERTION_EXPECTED := capture_valid:1 fifo_errors:16 in_sync:1 read_pointer:3 read_running:1 \
                            read_taken:2 sync_lost:1 word:64 word_valid:1 write_running:1

.PHONY: reset-assertion reset-assertion-selftest

ifneq ($(LP_DESIGN),)
RESET_ASSERTION_RTL := $(LP_SRC)/rtl

# $(1) folder, $(2) top, then the RTL files
reset_assertion = $(PYTHON) scripts/reset_assertion.py --work $(1) --top $(2) --list $(1)/flops.tsv \
  $(RESET_ASSERTION_SCOPE) $(3) > $(1).log 2>&1

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

reset-assertion: $(LP_DESIGN)
	@mkdir -p $(RESET_ASSERTION_DIR)
	@$(call reset_assertion,$(RESET_ASSERTION_DIR)/ca_capture,ca_capture,\
	  $(addprefix $(RESET_ASSERTION_RTL)/,reset_sync.sv sync_2ff.sv ca_capture.sv)); status=$$?; \
	  cat $(RESET_ASSERTION_DIR)/ca_capture.log; exit $$status

# ------------------------------------------------------------------------------
# Bad inputs must fail
# ------------------------------------------------------------------------------

# $(1) run, $(2) status, $(3) expected line
define reset_assertion_refused
	@test "$$(cat $(RESET_ASSERTION_SELFTEST_DIR)/$(1).status)" = $(2) \
	  || { cat $(RESET_ASSERTION_SELFTEST_DIR)/$(1).log; \
	       echo "FAIL reset-assertion-selftest: $(1) ends with status $$(cat $(RESET_ASSERTION_SELFTEST_DIR)/$(1).status), expected $(2)"; exit 1; }
	@grep -q "^FAIL reset-assertion: $(3)" $(RESET_ASSERTION_SELFTEST_DIR)/$(1).log \
	  || { cat $(RESET_ASSERTION_SELFTEST_DIR)/$(1).log; echo "FAIL reset-assertion-selftest: no line on $(1)"; exit 1; }
	@echo "reset-assertion refused $(1): $$(grep -h '^FAIL' $(RESET_ASSERTION_SELFTEST_DIR)/$(1).log)"

endef

# The unregistered capture must fail with exactly its flip-flops. A design
# without a reset_sync and a file set that yosys cannot elaborate must stop
# the check.
reset-assertion-selftest: $(LP_DESIGN)
	@rm -rf $(RESET_ASSERTION_SELFTEST_DIR)
	@mkdir -p $(RESET_ASSERTION_SELFTEST_DIR)
	@$(call reset_assertion,$(RESET_ASSERTION_SELFTEST_DIR)/unregistered,ca_capture,\
	  $(addprefix $(RESET_ASSERTION_RTL)/,reset_sync.sv sync_2ff.sv) $(RESET_ASSERTION_CASE)); \
	  echo $$? > $(RESET_ASSERTION_SELFTEST_DIR)/unregistered.status
	$(call reset_assertion_refused,unregistered,1,[0-9]* bits of [0-9]* synchronously reset flip-flops)
	@found="$$(cut -f1,2 $(RESET_ASSERTION_SELFTEST_DIR)/unregistered/flops.tsv | tr '\t' ':' | sort | xargs)"; \
	  test "$$found" = "$(strip $(RESET_ASSERTION_EXPECTED))" \
	  || { echo "FAIL reset-assertion-selftest: found $$found"; \
	       echo "FAIL reset-assertion-selftest: expected $(strip $(RESET_ASSERTION_EXPECTED))"; exit 1; }
	@echo "reset-assertion found the $(words $(RESET_ASSERTION_EXPECTED)) flip-flops of $(RESET_ASSERTION_CASE)"
	@$(call reset_assertion,$(RESET_ASSERTION_SELFTEST_DIR)/no_reset,sync_2ff,$(RESET_ASSERTION_RTL)/sync_2ff.sv); \
	  echo $$? > $(RESET_ASSERTION_SELFTEST_DIR)/no_reset.status
	$(call reset_assertion_refused,no_reset,2,no reset_sync instance in sync_2ff)
	@$(call reset_assertion,$(RESET_ASSERTION_SELFTEST_DIR)/unreadable,ca_capture,\
	  $(RESET_ASSERTION_RTL)/sync_2ff.sv $(RESET_ASSERTION_CASE)); \
	  echo $$? > $(RESET_ASSERTION_SELFTEST_DIR)/unreadable.status
	$(call reset_assertion_refused,unreadable,2,yosys exits)
	@echo "PASS reset-assertion-selftest: 3 bad inputs refused"
else
reset-assertion reset-assertion-selftest:
	@echo "FAIL $@: the check reads the 3.0 source, so it runs with RELEASE=3.0"
	@exit 1
endif
