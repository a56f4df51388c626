# Power breakdown of a sign-off run by unit, cell class and routed layer

POWER_RUN ?= build/signoff/dem_tile$(GRADE_SUFFIX)
POWER_DEF ?=
POWER_NETLIST ?=
POWER_OUT ?= $(BUILD)/power/breakdown_$(notdir $(POWER_RUN)).rst

.PHONY: power-breakdown

# A top's tiles are macros, and only its own cells are broken down.
power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --out $(POWER_OUT) \
	    $(if $(POWER_DEF),--def $(POWER_DEF)) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	    $(if $(filter dem_top%,$(notdir $(POWER_RUN))),--top-macros)
