# Layer comparison of the base and stepping B GDS
STEPPING_B ?= build/stepping_b
COMPARE_BASE_GDS ?= $(BUILD)/final/$(DESIGN).gds
COMPARE_CHANGED_GDS ?= $(STEPPING_B)/both/final/$(DESIGN).gds
COMPARE_LOG ?= $(STEPPING_B)/both/compare_gds.log

.PHONY: compare-gds

# Fail when any layer below M1 differs.
compare-gds: $(COMPARE_BASE_GDS) $(COMPARE_CHANGED_GDS)
	@mkdir -p $(dir $(COMPARE_LOG))
	python3 scripts/compare_gds_layers.py --threads $(THREADS) \
	    --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $^ 2>&1 | tee $(COMPARE_LOG)
