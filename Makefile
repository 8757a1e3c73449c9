# Coutances-SCH build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := iser_sched
BUILD ?= build/$(DESIGN)
THREADS ?= 8
.DEFAULT_GOAL := all

include tools/tools.mk
-include tools/checks.mk
-include tools/xprop.mk
-include tools/equivalence.mk
-include scripts/power.mk
-include model/model.mk
-include eco/eco.mk
-include tools/views.mk
-include scripts/compare.mk
-include scripts/views.mk

RTL_FILES ?= rtl/iser_pkg.sv $(filter-out rtl/iser_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/iser_sched_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/iser_sched_flow.sdc constraints/iser_sched_shift.sdc constraints/ports.tcl \
	constraints/crossings.tcl
FLOW_FILES := flow/settings.tcl flow/open.tcl flow/hooks.tcl $(sort $(wildcard tools/hooks/*.tcl))

# layout stages run by other scripts than the flow's own
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SPARES_TCL ?= flow/spares.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

.PHONY: all synth floorplan pdn place cts route final gds views check-flow signoff signoff-base signoff-b picture check-targets docs FORCE
all: place

# Write the sums of a stage's inputs; the file changes only when one of them does, so that
# a stage reruns on new content, never on a new date alone.
define write_sums
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "$(1)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(call write_sums,$(SYNTHESIS_VERSION))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	@rm -f $@
	$(call run_synthesis,$(DESIGN),$(RTL_FILES),$(FUNC_SDC),$(@D))

synth: $(BUILD)/synth/synth.v

# a layout stage: $(call layout_stage,STAGE,SCRIPT,INPUT,MORE_INPUTS)
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(3) $(2) $(4) $(FLOW_FILES) $(SDC_FILES) FORCE
	$$(call write_sums,$$(LAYOUT_VERSION))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@rm -f $$@
	$$(call run_layout,$(1),$(2),$(3),$$(@D))

$(BUILD)/$(1)/$(DESIGN).def: $(BUILD)/$(1)/$(DESIGN).odb
	@test -f $$@
endef

# floorplan, scan flops, power grid, placement
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/synth.v,flow/pin_placement.tcl))
$(eval $(call layout_stage,scan_swap,$(SCAN_SWAP_TCL),$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(BUILD)/scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,global_place,flow/place.tcl,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,spares,$(SPARES_TCL),$(BUILD)/global_place/$(DESIGN).odb,flow/scan_trace.tcl))
$(eval $(call layout_stage,scan_stitch,$(SCAN_STITCH_TCL),$(BUILD)/spares/$(DESIGN).odb,flow/scan_trace.tcl))
$(eval $(call layout_stage,detail_place,flow/place.tcl,$(BUILD)/scan_stitch/$(DESIGN).odb))

# clock trees and routing
$(eval $(call layout_stage,cts,flow/cts.tcl,$(BUILD)/detail_place/$(DESIGN).odb,flow/spare_clocks.tcl flow/clock_gates.tcl))
$(eval $(call layout_stage,global_route,flow/global_route.tcl,$(BUILD)/cts/$(DESIGN).odb,flow/spare_clocks.tcl))
$(eval $(call layout_stage,detail_route,flow/detail_route.tcl,$(BUILD)/global_route/$(DESIGN).odb))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(BUILD)/detail_route/$(DESIGN).odb))
$(eval $(call layout_stage,final,flow/final.tcl,$(BUILD)/eco/$(DESIGN).odb))

# GDS: the routed DEF with the cells' layout merged in
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds_merge.py
	klayout -zz -rd DEF=$< -rd GDS=$@ -rd PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		-rd MACROS="fakeregfile_128x64 fakeram_256x128 fakeram7_256x32" -r flow/gds_merge.py

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/detail_place/$(DESIGN).def
cts: $(BUILD)/cts/$(DESIGN).def
route: $(BUILD)/detail_route/$(DESIGN).def
final: $(BUILD)/final/$(DESIGN).def
gds: $(BUILD)/final/$(DESIGN).gds

# hand-off views: LEF, netlist and SPEF with the slow corner and a Liberty view per corner, each
# corner in a session of its own; the SDC of each mode from sessions of their own (scripts/views.mk)
VIEW_CORNERS := ss tt ff
VIEW_DIR := $(BUILD)/views

$(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/views.tcl $(FLOW_FILES) $(SDC_FILES)
	@mkdir -p $(@D)
	$(call run_views,$*,$<,$(@D))

# Every session rewrites the SPEF that it reads back, so the corners run one after another.
$(VIEW_DIR)/$(DESIGN)_tt.lib: | $(VIEW_DIR)/$(DESIGN)_ss.lib
$(VIEW_DIR)/$(DESIGN)_ff.lib: | $(VIEW_DIR)/$(DESIGN)_tt.lib

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_DIR)/$(DESIGN).sdc \
	$(VIEW_DIR)/$(DESIGN)_shift.sdc
	cp $(BUILD)/final/$(DESIGN).gds $(VIEW_DIR)/

# layout picture of a stage, drawn large for the cells to show and then made small
PICTURE_STAGE ?= final

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl flow/picture_scale.py
	$(call run_picture,$<,$(@D)/$(DESIGN)_full.png,$@)

picture: $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).png

# floorplan and scan targets of the placed design
CHECK_TARGETS_DB ?= $(BUILD)/detail_place/$(DESIGN).odb

check-targets: $(CHECK_TARGETS_DB)
	$(call run_check_targets,$<,$(BUILD)/scan_stitch/chains.txt,$(dir $<)check_targets.log)

# routed design checks, one run for each mode
CHECK_FLOW_DB ?= $(BUILD)/final/$(DESIGN).odb
CHECK_FLOW_SPEF ?= $(BUILD)/eco/extracted.spef
CHECK_FLOW_DRC ?= $(firstword $(wildcard $(BUILD)/eco/route_drc.rpt) $(BUILD)/detail_route/route_drc.rpt)

check-flow: $(CHECK_FLOW_DB)
	@mkdir -p $(BUILD)/check_flow
	$(call run_check_flow,$(CHECK_FLOW_DB),$(CHECK_FLOW_SPEF),$(CHECK_FLOW_DRC),func,$(BUILD)/check_flow/func.log)
	$(call run_check_flow,$(CHECK_FLOW_DB),$(CHECK_FLOW_SPEF),$(CHECK_FLOW_DRC),shift,$(BUILD)/check_flow/shift.log)

# every level from the sources to GDS, then the sign-off command and the project's own checks
# Every check runs, and the target fails if any one did.
# The RTL proof against release 1.0 (rtl-equivalence) belongs to releases 1.1 and 1.2, whose RTL kept
# its function. Release 1.3 changes the function, so the proof is left out here.
SIGNOFF_CHECKS := check-flow check-targets check-layout scan-shift xprop equivalence
STEPPING_B_CHECKS := stepping-b-equivalence stepping-b-scan-shift stepping-b-xprop compare-gds read-views read-views-b
SIGNOFF_ARGS ?=

signoff: signoff-base signoff-b

# The base: the flow to GDS and the views, the project's checks, then the sign-off command.
signoff-base: gds views macro-libs
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) -o $(BUILD)/final/$(DESIGN).odb $$check CHECK_TARGETS_DB=$(BUILD)/final/$(DESIGN).odb || status=1; \
	done; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Stepping B: the ECO on the base database, its checks, then the sign-off command. Its checks
# read the base views back too, so they are built here as well.
signoff-b: stepping-b stepping-b-gds stepping-b-reference views views-b macro-libs
	@status=0; \
	for check in $(STEPPING_B_CHECKS); do \
	    $(MAKE) -o $(BUILD)/final/$(DESIGN).odb $$check || status=1; \
	done; \
	signoff run signoff/$(DESIGN)_b.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# documents, failing on any warning
DOC_SOURCES := $(wildcard doc/*.rst) $(wildcard runs/*.rst) tools/README.rst
DOC_PAGES := $(patsubst %.rst,build/docs/%.html,$(DOC_SOURCES))

build/docs/%.html: %.rst
	@mkdir -p $(@D)
	$(call run_docutils,$<,$@)

docs: $(DOC_PAGES)

FORCE:
