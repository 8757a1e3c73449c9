# Stepping B views and the read-back of a view set
STEPPING_B ?= build/stepping_b
STEPPING_B_DIR := $(STEPPING_B)/both
STEPPING_B_VIEWS := $(STEPPING_B_DIR)/views
BASE_VIEWS := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl flow/open.tcl flow/settings.tcl flow/hooks.tcl $(wildcard tools/hooks/*.tcl) \
	$(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: views-b read-views read-views-b

# Liberty of each corner in a session of its own, with the LEF, netlist and SPEF from the slow one
# Every session rewrites the SPEF that it reads back, so the corners run one after another.
$(STEPPING_B_VIEWS)/$(DESIGN)_%.lib: $(STEPPING_B_DIR)/final/$(DESIGN).odb $(VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call run_views,$*,$<,$(@D))

$(STEPPING_B_VIEWS)/$(DESIGN)_tt.lib: | $(STEPPING_B_VIEWS)/$(DESIGN)_ss.lib
$(STEPPING_B_VIEWS)/$(DESIGN)_ff.lib: | $(STEPPING_B_VIEWS)/$(DESIGN)_tt.lib

# SDC of a mode, from a session of its own at SS: $(call mode_sdc,VIEW_DIR,DB,MODE,FILE)
# Each session extracts the wires into its own folder, so it can run beside the others.
define mode_sdc
$(1)/$(4): $(2) $(VIEW_INPUTS)
	@mkdir -p $$(@D)/$(3)
	FLOW_VIEW_MODE=$(3) $$(call run_views,ss,$$<,$$(@D)/$(3))
	mv $$(@D)/$(3)/$(DESIGN)_$(3).sdc $$@
endef

$(eval $(call mode_sdc,$(BASE_VIEWS),$(BUILD)/final/$(DESIGN).odb,func,$(DESIGN).sdc))
$(eval $(call mode_sdc,$(BASE_VIEWS),$(BUILD)/final/$(DESIGN).odb,shift,$(DESIGN)_shift.sdc))
$(eval $(call mode_sdc,$(STEPPING_B_VIEWS),$(STEPPING_B_DIR)/final/$(DESIGN).odb,func,$(DESIGN).sdc))
$(eval $(call mode_sdc,$(STEPPING_B_VIEWS),$(STEPPING_B_DIR)/final/$(DESIGN).odb,shift,$(DESIGN)_shift.sdc))

$(STEPPING_B_VIEWS)/$(DESIGN).gds: $(STEPPING_B_DIR)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

views-b: $(foreach corner,ss tt ff,$(STEPPING_B_VIEWS)/$(DESIGN)_$(corner).lib) $(STEPPING_B_VIEWS)/$(DESIGN).sdc \
	$(STEPPING_B_VIEWS)/$(DESIGN)_shift.sdc $(STEPPING_B_VIEWS)/$(DESIGN).gds

# Read each view back in a fresh session: the abstract with each corner's Liberty as a macro,
# and the netlist with its SPEF under the SDC of each mode at SS and at FF, where the worst setup
# and hold slack must be at least 0. Then check that each clock-to-output arc is slowest at SS
# and fastest at FF.
# $(call read_back,VIEW_DIR)
define read_back
@mkdir -p $(1)/read_back
@failed=0; \
for corner in ss tt ff; do \
    $(call run_read_views,$(1),macro,$$corner,$(1)/read_back/macro_$$corner.log) || failed=1; \
done; \
for mode in func shift; do \
    for corner in ss ff; do \
        $(call run_read_views,$(1),timing,$${mode}_$${corner},$(1)/read_back/timing_$${mode}_$${corner}.log) || failed=1; \
    done; \
done; \
python3 scripts/check_view_corners.py $(1) > $(1)/read_back/corners.log 2>&1 || failed=1; \
echo "read-views: $(1)"; \
grep -h -E '^(read_views|check_view_corners): (PASS|FAIL|func|shift)' $(1)/read_back/*.log; \
exit $$failed
endef

READ_VIEWS_DIR ?= $(BASE_VIEWS)

read-views:
	$(call read_back,$(READ_VIEWS_DIR))

read-views-b:
	$(call read_back,$(STEPPING_B_VIEWS))
