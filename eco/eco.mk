# Stepping B sources
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)
BUILD_ROOT ?= build
STEPPING_B ?= $(BUILD_ROOT)/stepping_b
STEPPING_B_VARIANTS := slot_reserve sticky_reject both

# RTL patches of each variant, applied in this order
ECO_PATCHES_slot_reserve := eco/slot_reserve.patch
ECO_PATCHES_sticky_reject := eco/sticky_reject.patch
ECO_PATCHES_both := $(ECO_PATCHES_slot_reserve) $(ECO_PATCHES_sticky_reject)

# bench patches, picked up once they are added
ECO_BENCH_PATCHES_slot_reserve := $(wildcard eco/slot_reserve_tb.patch)
ECO_BENCH_PATCHES_sticky_reject := $(wildcard eco/sticky_reject_tb.patch)
ECO_BENCH_PATCHES_both := $(ECO_BENCH_PATCHES_slot_reserve) $(ECO_BENCH_PATCHES_sticky_reject)

# The bench patches add no run, since the bench may have twelve at most: the phase run goes on
# with the slot reserve case and the window run with the sticky reject case.

ECO_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv)) design.json

# A patch must apply exactly, so that a drift of the frozen sources stops the build.
ECO_PATCH := patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1

# a patched copy: $(call stepping_b_variant,VARIANT)
define stepping_b_variant
$(STEPPING_B)/$(1)/inputs.sha: $(ECO_SOURCES) $(ECO_PATCHES_$(1)) $(ECO_BENCH_PATCHES_$(1)) eco/eco.mk FORCE
	$$(call write_sums,stepping B $(1))

$(STEPPING_B)/$(1)/design.json: $(STEPPING_B)/$(1)/inputs.sha
	@echo "stepping B $(1): copying rtl/ and tb/"
	@rm -rf $$(@D)/rtl $$(@D)/tb
	@mkdir -p $$(@D)/rtl $$(@D)/tb
	@cp rtl/*.sv $$(@D)/rtl/
	@cp tb/*.sv $$(@D)/tb/
	@for patch in $(ECO_PATCHES_$(1)) $(ECO_BENCH_PATCHES_$(1)); do \
	    echo "stepping B $(1): applying $$$$patch"; \
	    $(ECO_PATCH) -d $$(@D) < $$$$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$$(@D)/rtl/#' -e 's#"tb/#"$$(@D)/tb/#' design.json > $$@
endef

$(foreach variant,$(STEPPING_B_VARIANTS),$(eval $(call stepping_b_variant,$(variant))))

.PHONY: stepping-b
stepping-b: $(foreach variant,$(STEPPING_B_VARIANTS),$(STEPPING_B)/$(variant)/design.json)

# Stepping B layout: the routed base database with each variant's metal-only changes
STEPPING_B_BASE ?= $(BUILD)/final/$(DESIGN).odb
ECO_CHANGES_slot_reserve := slot_reserve
ECO_CHANGES_sticky_reject := sticky_reject
ECO_CHANGES_both := slot_reserve sticky_reject

# The stage reads the flow's settings and constraints, listed here since this file is read
# before the Makefile lists them.
STEPPING_B_INPUTS := flow/stepping_b.tcl flow/settings.tcl flow/open.tcl $(sort $(wildcard constraints/*))

# a variant's layout and its reference synthesis: $(call stepping_b_layout,VARIANT)
define stepping_b_layout
$(STEPPING_B)/$(1)/final/inputs.sha: $(STEPPING_B_BASE) $(STEPPING_B_INPUTS) \
	$(foreach change,$(ECO_CHANGES_$(1)),flow/stepping_b_$(change).tcl) FORCE
	$$(call write_sums,$$(LAYOUT_VERSION) $(ECO_CHANGES_$(1)))

$(STEPPING_B)/$(1)/final/$(DESIGN).odb: $(STEPPING_B)/$(1)/final/inputs.sha
	@rm -f $$@
	FLOW_ECO_CHANGES="$(ECO_CHANGES_$(1))" $$(call run_layout,stepping_b,flow/stepping_b.tcl,$(STEPPING_B_BASE),$$(@D))

$(STEPPING_B)/$(1)/final/$(DESIGN).def $(STEPPING_B)/$(1)/final/$(DESIGN).v \
$(STEPPING_B)/$(1)/final/register_names.txt: $(STEPPING_B)/$(1)/final/$(DESIGN).odb
	@test -f $$@

$(STEPPING_B)/$(1)/final/$(DESIGN).gds: $(STEPPING_B)/$(1)/final/$(DESIGN).def flow/gds_merge.py
	klayout -zz -rd DEF=$$< -rd GDS=$$@ -rd PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		-rd MACROS="fakeregfile_128x64 fakeram_256x128 fakeram7_256x32" -r flow/gds_merge.py

$(STEPPING_B)/$(1)/synth/inputs.sha: $(STEPPING_B)/$(1)/inputs.sha tools/synth.tcl $(sort $(wildcard constraints/*)) FORCE
	$$(call write_sums,$$(SYNTHESIS_VERSION))

$(STEPPING_B)/$(1)/synth/synth.v: $(STEPPING_B)/$(1)/synth/inputs.sha $(STEPPING_B)/$(1)/design.json
	@rm -f $$@
	$$(call run_synthesis,$(DESIGN),$$(addprefix $(STEPPING_B)/$(1)/,$$(RTL_FILES)),$$(FUNC_SDC),$$(@D))
endef

$(foreach variant,$(STEPPING_B_VARIANTS),$(eval $(call stepping_b_layout,$(variant))))

.PHONY: stepping-b-layout stepping-b-gds stepping-b-reference
stepping-b-layout: $(foreach variant,$(STEPPING_B_VARIANTS),$(STEPPING_B)/$(variant)/final/$(DESIGN).v)
stepping-b-gds: $(foreach variant,$(STEPPING_B_VARIANTS),$(STEPPING_B)/$(variant)/final/$(DESIGN).gds)
stepping-b-reference: $(foreach variant,$(STEPPING_B_VARIANTS),$(STEPPING_B)/$(variant)/synth/synth.v)

# scan shift of one variant through the base chains, which the change leaves as they were
STEPPING_B_CHECK ?= both

.PHONY: stepping-b-scan-shift
stepping-b-scan-shift: $(STEPPING_B)/$(STEPPING_B_CHECK)/final/$(DESIGN).odb
	$(MAKE) --no-print-directory scan-shift CHECK_DB=$< CHECK_CHAINS=$(BUILD)/scan_stitch/chains.txt \
		CHECK_DIR=$(STEPPING_B)/$(STEPPING_B_CHECK)/checks

# Four-state reset run of one variant's netlist. The kit's cell models are written as the scan
# shift simulation writes them, and the bench is the one that the RTL run uses.
STEPPING_B_XPROP_DIR = $(STEPPING_B)/$(STEPPING_B_CHECK)/checks/xprop

.PHONY: stepping-b-xprop
stepping-b-xprop: $(STEPPING_B)/$(STEPPING_B_CHECK)/final/$(DESIGN).v
	@mkdir -p $(STEPPING_B_XPROP_DIR)/models
	python3 scripts/scan_shift_setup.py --chains $(BUILD)/scan_stitch/chains.txt --netlist $< \
		--out $(STEPPING_B_XPROP_DIR)/models
	printf '%s\n' $(STEPPING_B_XPROP_DIR)/models/cell_models.v $(sort $(wildcard macros/*.sv)) $< \
		scripts/xprop/xprop_tb.sv > $(STEPPING_B_XPROP_DIR)/xprop.f
	$(MAKE) --no-print-directory xprop XPROP_FILES=$(STEPPING_B_XPROP_DIR)/xprop.f XPROP_DIR=$(STEPPING_B_XPROP_DIR)

# leave the default goal to the including makefile
.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
