# Four-state reset simulation
XPROP_DIR ?= build/xprop
XPROP_SEEDS ?= 1 2 3 4
XPROP_FILES ?= scripts/xprop/xprop.f

.PHONY: xprop
xprop:
	scripts/xprop/run_xprop.sh $(XPROP_DIR) "$(XPROP_SEEDS)" \
		$(POPPY) sim -f $(XPROP_FILES) --top xprop_tb --seed SEED
