# Stepping B views and the read-back of a view set
STEPPING_B ?= build/stepping_b
STEPPING_B_DIR := $(STEPPING_B)/both
STEPPING_B_VIEWS := $(STEPPING_B_DIR)/views
BASE_VIEWS := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl flow/open.tcl flow/settings.tcl flow/hooks.tcl $(wildcard tools/hooks/*.tcl) \
	$(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: views-b read-views read-views-b

# Liberty of each corner in a session of its own, with the LEF, netlist, SPEF and functional SDC
# from the slow one
# Every session rewrites the SPEF that it reads back, so the corners run one after another.
$(STEPPING_B_VIEWS)/$(DESIGN)_%.lib: $(STEPPING_B_DIR)/final/$(DESIGN).odb $(VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call run_views,$*,$<,$(@D))

$(STEPPING_B_VIEWS)/$(DESIGN)_tt.lib: | $(STEPPING_B_VIEWS)/$(DESIGN)_ss.lib
$(STEPPING_B_VIEWS)/$(DESIGN)_ff.lib: | $(STEPPING_B_VIEWS)/$(DESIGN)_tt.lib

# SDC of the shift mode, from a session of its own: $(call mode_sdc,VIEW_DIR,DB)
define mode_sdc
$(1)/$(DESIGN)_shift.sdc: $(2) $(VIEW_INPUTS)
	@mkdir -p $$(@D)/shift
	FLOW_VIEW_MODE=shift $$(call run_views,ss,$$<,$$(@D)/shift)
	mv $$(@D)/shift/$$(@F) $$@
endef

$(eval $(call mode_sdc,$(STEPPING_B_VIEWS),$(STEPPING_B_DIR)/final/$(DESIGN).odb))
$(eval $(call mode_sdc,$(BASE_VIEWS),$(BUILD)/final/$(DESIGN).odb))

$(STEPPING_B_VIEWS)/$(DESIGN).gds: $(STEPPING_B_DIR)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

views-b: $(foreach corner,ss tt ff,$(STEPPING_B_VIEWS)/$(DESIGN)_$(corner).lib) \
	$(STEPPING_B_VIEWS)/$(DESIGN)_shift.sdc $(STEPPING_B_VIEWS)/$(DESIGN).gds

# Read each view back in a fresh session: the abstract with each corner's Liberty as a macro,
# and the netlist with its SPEF and the SDC of each mode in timing. Then check that each
# clock-to-output arc is slowest at SS and fastest at FF.
# $(call read_back,VIEW_DIR)
define read_back
@mkdir -p $(1)/read_back
@failed=0; \
for corner in ss tt ff; do \
    $(call run_read_views,$(1),macro,$$corner,$(1)/read_back/macro_$$corner.log) || failed=1; \
done; \
for mode in func shift; do \
    $(call run_read_views,$(1),timing,$$mode,$(1)/read_back/timing_$$mode.log) || failed=1; \
done; \
python3 scripts/check_view_corners.py $(1) > $(1)/read_back/corners.log 2>&1 || failed=1; \
echo "read-views: $(1)"; \
grep -h -E '^(read_views|check_view_corners): (PASS|FAIL)' $(1)/read_back/*.log; \
exit $$failed
endef

READ_VIEWS_DIR ?= $(BASE_VIEWS)

read-views:
	$(call read_back,$(READ_VIEWS_DIR))

read-views-b:
	$(call read_back,$(STEPPING_B_VIEWS))
