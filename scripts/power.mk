# Macro views for power and IR
MACRO_LIB_DIR ?= build/macro_libs
MACRO_LIB_SOURCES := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x128.lib fakeram7_256x32.lib)
MACRO_LIBS := $(addprefix $(MACRO_LIB_DIR)/,$(notdir $(MACRO_LIB_SOURCES)))

.PHONY: macro-libs
macro-libs: $(MACRO_LIBS)

# Write the copies without power groups, so that the macro figures of the specification are
# the whole of the macros' power in the power and IR checks.
$(MACRO_LIBS) &: $(MACRO_LIB_SOURCES) scripts/strip_power_groups.py
	python3 scripts/strip_power_groups.py --out $(MACRO_LIB_DIR) $(MACRO_LIB_SOURCES)

# Power of the final layout with the core clock at another period, for the slower part: the
# power check (or the checks that PERIOD_CHECKS names), run in a copy of the sources, constraints
# and configuration whose period is changed. The copy reads this project's build folder.
POWER_PERIOD_PS ?= 800
PERIOD_CHECKS ?= power
POWER_COPY := build/power_$(POWER_PERIOD_PS)

.PHONY: power-period
power-period: macro-libs
	rm -rf $(POWER_COPY) && mkdir -p $(POWER_COPY)
	cp -r design.json constraints signoff rtl tb macros $(POWER_COPY)/
	ln -s $(abspath build) $(POWER_COPY)/build
	python3 scripts/set_period.py --root $(POWER_COPY) --period-ps $(POWER_PERIOD_PS)
	cd $(POWER_COPY) && signoff run signoff/$(DESIGN).toml --only $(PERIOD_CHECKS) --out $(abspath $(POWER_COPY))/report
