# ==============================================================================
# pin_order.mk
# Pin-order file regenerated from the final DEF
# ==============================================================================

TOP    ?= typhoon_cst
BUILD  ?= build
PYTHON ?= python3

PIN_ORDER_FILE ?= doc/$(TOP)_pins.txt
PIN_ORDER_DIR  ?= $(BUILD)/final
PIN_ORDER_DEF  ?= $(PIN_ORDER_DIR)/$(TOP).def
PIN_ORDER_OUT   = $(PIN_ORDER_DIR)/$(notdir $(PIN_ORDER_FILE))

.PHONY: pin-order

# The committed pin-order file is generated from the final DEF. This
# regenerates it and fails if the committed copy differs (copy the new file
# over it after a change of the pins).
pin-order: $(PIN_ORDER_DEF)
	@mkdir -p $(PIN_ORDER_DIR)
	@rm -f $(PIN_ORDER_OUT)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) -o $(PIN_ORDER_OUT)
	@diff $(PIN_ORDER_FILE) $(PIN_ORDER_OUT) > $(PIN_ORDER_DIR)/pin_order.diff \
	  || { head -20 $(PIN_ORDER_DIR)/pin_order.diff; echo "$(PIN_ORDER_FILE) differs from $(PIN_ORDER_OUT)"; exit 1; }
	@echo "$(PIN_ORDER_FILE) matches the final DEF"
