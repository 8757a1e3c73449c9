# Layout target scripts and the scan shift simulation

CHECK_DB ?= $(BUILD)/final/$(DESIGN).odb
# The outline is set at 58% on the placed design at RTL freeze; the later stages add the clock
# tree and hold buffers.
CHECK_UTILIZATION_DB ?= $(BUILD)/detail_place/$(DESIGN).odb
CHECK_DIR ?= $(BUILD)/checks
CHECK_CHAINS ?= $(BUILD)/scan_stitch/chains.txt
LAYOUT_CHECKS := utilization slvt spares rx_stages clock_tree clock_gates
SCAN_SEED ?= 1
SCAN_DIR := $(CHECK_DIR)/scan_shift

.PHONY: check-layout scan-shift

# Run every database script on CHECK_DB, each with its own log, and fail when any one fails.
check-layout:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	    db=$(CHECK_DB); if [ $$check = utilization ]; then db=$(CHECK_UTILIZATION_DB); fi; \
	    CHECK_DB=$$db CHECK_WORK=$(CHECK_DIR) $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	        scripts/check_$$check.tcl 2>&1 | tee $(CHECK_DIR)/check_$$check.log || failed=1; \
	done; \
	echo "check-layout: $(CHECK_DB)"; \
	grep -h -E '^(PASS|FAIL)  ' $(foreach check,$(LAYOUT_CHECKS),$(CHECK_DIR)/check_$(check).log); \
	exit $$failed

# Write the netlist of CHECK_DB, then shift a pattern through every chain in the simulator.
scan-shift:
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(SCAN_DIR)/$(DESIGN).v $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	    scripts/write_netlist.tcl 2>&1 | tee $(SCAN_DIR)/write_netlist.log
	python3 scripts/scan_shift_setup.py --chains $(CHECK_CHAINS) --netlist $(SCAN_DIR)/$(DESIGN).v --out $(SCAN_DIR)
	$(POPPY) sim -f $(SCAN_DIR)/scan_shift.f --top scan_shift_tb --seed $(SCAN_SEED) --timescale 1ns/1ps \
	    +chain_lengths=$(SCAN_DIR)/chain_lengths.txt 2>&1 | tee $(SCAN_DIR)/scan_shift.log

# Setup census of a layout at the slow corner, by unit, with the functional constraints
CENSUS_DB ?= $(BUILD)/eco/$(DESIGN).odb
CENSUS_SPEF ?= $(BUILD)/eco/extracted.spef
CENSUS_OUT ?= $(BUILD)/census/timing_census.txt

.PHONY: timing-census
timing-census:
	@mkdir -p $(dir $(CENSUS_OUT))
	FLOW_HOOKS=tools/hooks FLOW_STAGE=census FLOW_STAGE_DIR=$(dir $(CENSUS_OUT)) FLOW_INPUT=$(CENSUS_DB) FLOW_CORNERS=ss \
	    FLOW_SDC= CENSUS_SDC=$(FUNC_SDC) CENSUS_SPEF=$(CENSUS_SPEF) $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	    scripts/timing_census.tcl > $(CENSUS_OUT) 2>&1; status=$$?; \
	    sed -n '/^WNS/,/^worst path/p' $(CENSUS_OUT) | grep -v '^worst path'; tail -1 $(CENSUS_OUT); exit $$status

# Pin placement of a released layout for the floorplan
PINS_DB ?= $(BUILD)/final/$(DESIGN).odb
PINS_OUT ?= flow/pin_placement.tcl

.PHONY: pin-placement
pin-placement:
	PINS_DB=$(PINS_DB) PINS_OUT=$(PINS_OUT) $(LAYPNR) -no_splash -exit scripts/write_pin_placement.tcl
