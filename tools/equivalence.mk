# Equivalence of the layout netlist with the RTL
EQ_NETLIST ?= $(BUILD)/final/$(DESIGN).v
EQ_SYNTHESIS ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/equivalence
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 600
EQ_REGISTER_NAMES ?=

.PHONY: equivalence stepping-b-equivalence

$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	@test -f $@

# one job: $(call equivalence_job,NETLIST,SYNTHESIS_DIR,WORK_DIR,REGISTER_NAMES)
# Only exit 0 of eqcheck passes. The outer time-out stops a run that overstays its own budget.
define equivalence_job
EQ_TOP=$(DESIGN) EQ_NETLIST=$(1) EQ_SYNTHESIS=$(2) EQ_WORK=$(3) EQ_REGISTER_NAMES=$(4) \
    EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) tclsh tools/eqcheck/prepare.tcl && \
( cd "$$(realpath $(3))" || exit 1; \
    echo "equivalence: eqcheck in $$PWD, $(EQ_THREADS) threads, $(EQ_BUDGET_S) s"; \
    timeout --kill-after=60 $$(($(EQ_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log; \
    status=$${PIPESTATUS[0]}; \
    grep -h -m1 'Verdict:' eqcheck.log | sed 's/^.*Verdict: /equivalence: /'; \
    if [ $$status -eq 0 ]; then echo "equivalence: PASS"; else echo "equivalence: FAIL (exit $$status)"; fi; \
    exit $$status )
endef

equivalence: $(EQ_NETLIST) $(EQ_SYNTHESIS)/synth.v
	@$(call equivalence_job,$(EQ_NETLIST),$(EQ_SYNTHESIS),$(EQ_DIR),$(EQ_REGISTER_NAMES))

# Stepping B: each variant's netlist against the synthesis of its patched RTL. The spare flops
# that stand in for new registers are paired by the list that the ECO stage writes. Every
# variant runs, and the target fails if any one did.
stepping-b-equivalence: stepping-b-layout stepping-b-reference
	@status=0; \
	for variant in $(STEPPING_B_VARIANTS); do \
	    echo "equivalence: stepping B $$variant"; \
	    $(call equivalence_job,$(STEPPING_B)/$$variant/final/$(DESIGN).v,$(STEPPING_B)/$$variant/synth,$(STEPPING_B)/$$variant/equivalence,$(STEPPING_B)/$$variant/final/register_names.txt) \
	        || status=1; \
	done; \
	exit $$status

# An RTL change against the RTL of a released commit: the synthesized netlist of the current RTL
# against the word-level reference of the released one, register by register, with each clock gate
# of either side read as the enable of its flops.
RTL_BASE ?= 04e48fc
RTL_BASE_DIR ?= build/rtl_$(RTL_BASE)

.PHONY: rtl-equivalence

$(RTL_BASE_DIR)/synth/synth.v:
	@rm -rf $(RTL_BASE_DIR) && mkdir -p $(RTL_BASE_DIR)/synth
	git archive $(RTL_BASE) rtl | tar -x -C $(RTL_BASE_DIR)
	$(call run_synthesis,$(DESIGN),$(RTL_BASE_DIR)/rtl/iser_pkg.sv $$(ls $(RTL_BASE_DIR)/rtl/*.sv | grep -v iser_pkg | sort | tr '\n' ' '),$(FUNC_SDC),$(RTL_BASE_DIR)/synth)

rtl-equivalence: $(BUILD)/synth/synth.v $(RTL_BASE_DIR)/synth/synth.v
	@echo "equivalence: the RTL against that of $(RTL_BASE)"
	@EQ_TEMPLATE=tools/eqcheck/rtl_change.yaml.in EQ_TIE_SCAN=0 \
	    $(call equivalence_job,$(BUILD)/synth/synth.v,$(RTL_BASE_DIR)/synth,$(BUILD)/rtl_equivalence,)
