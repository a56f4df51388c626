# Equivalence of the final layout netlists with their RTL, for the grade that GRADE selects

.PHONY: equiv-final equiv-final-tile equiv-final-top equiv-final-bad

# The equivalence checker refuses paths through links, and build is one
EQUIV_BUILD = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
EQUIV_FINAL_TILE = $(EQUIV_BUILD)/dem_tile/equiv_final
EQUIV_FINAL_TOP = $(EQUIV_BUILD)/dem_top/equiv_final
EQUIV_FINAL_BAD = $(EQUIV_BUILD)/equiv_final_bad

equiv-final: equiv-final-tile equiv-final-top

# Tile
equiv-final-tile: $(TILE)/equiv_final.pass

$(TILE)/equiv_final.stamp: FORCE $(TILE)/final.v $(wildcard $(TILE)/stages/*) $(TILE_RTL) $(EQUIV_FINAL_INPUTS)
	$(content_stamp)

$(TILE)/equiv_final.pass: $(TILE)/equiv_final.stamp
	$(call EQUIV_FINAL_RUN,dem_tile,$(abspath $(TILE_RTL)),$(TILE)/final.v,$(TILE)/stages,$(EQUIV_FINAL_TILE),sclk)
	$(EQUIV_VERDICT) $(EQUIV_FINAL_TILE) --design dem_tile | tee $@

# Top, with the tiles cut at their pins. Its three clocks meet in the test clock muxes.
equiv-final-top: $(TOP)/equiv_final.pass

$(TOP)/equiv_final.stamp: FORCE $(TOP)/final.v $(wildcard $(TOP)/stages/*) $(TOP_RTL) $(EQUIV_FINAL_INPUTS)
	$(content_stamp)

$(TOP)/equiv_final.pass: $(TOP)/equiv_final.stamp
	$(call EQUIV_FINAL_RUN,dem_top,$(abspath $(TOP_RTL)),$(TOP)/final.v,$(TOP)/stages,$(EQUIV_FINAL_TOP),sclk pclk tclk,dem_tile)
	$(EQUIV_VERDICT) $(EQUIV_FINAL_TOP) --design dem_top | tee $@

# Bad netlist: the final tile with the first AND2 (in netlist order) that drives the D pin of a
# filter sum register made an OR2 of the same drive and threshold. The check must report a
# point that differs.
EQUIV_KIT_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
EQUIV_SUM_GATE = awk 'BEGIN { RS = ";" }; \
    FNR == NR { if ($$1 ~ /^SDF/ && $$2 ~ /u_filter\.sum_/ && match($$0, /\.D\([^)]*\)/)) \
        sums[substr($$0, RSTART + 3, RLENGTH - 4)] = 1; next }; \
    $$1 ~ /^AND2x2_ASAP7_75t_/ && match($$0, /\.Y\([^)]*\)/) && (substr($$0, RSTART + 3, RLENGTH - 4) in sums) \
        { print $$2, $$1; exit }' $(1) $(1)

equiv-final-bad: $(BUILD)/equiv_final_bad/caught.pass

$(BUILD)/equiv_final_bad/caught.stamp: FORCE $(TILE)/final.v $(wildcard $(TILE)/stages/*) $(TILE_RTL) $(EQUIV_FINAL_INPUTS) \
        scripts/netlist_fault.py
	$(content_stamp)

$(BUILD)/equiv_final_bad/caught.pass: $(BUILD)/equiv_final_bad/caught.stamp
	gate="$$($(call EQUIV_SUM_GATE,$(TILE)/final.v))"; test -n "$$gate" || { echo "no AND2 drives a filter sum register"; exit 1; }; \
	    set -- $$gate; python3 scripts/netlist_fault.py $(TILE)/final.v $(@D)/final.v $(addprefix --lef ,$(EQUIV_KIT_LEF)) \
	    --swap-cell "$$1=$${2/AND2x2/OR2x2}"
	diff $(TILE)/final.v $(@D)/final.v > $(@D)/edit.diff; test $$? = 1 || { echo "the edit changed nothing"; exit 1; }
	test "$$(grep -c '^<.*AND2x2_' $(@D)/edit.diff) $$(grep -c '^>.*OR2x2_' $(@D)/edit.diff) $$(grep -c '^[<>]' $(@D)/edit.diff)" = "1 1 2" \
	    || { cat $(@D)/edit.diff; echo "the edit is not one gate"; exit 1; }
	$(call EQUIV_FINAL_RUN,dem_tile,$(abspath $(TILE_RTL)),$(@D)/final.v,$(TILE)/stages,$(EQUIV_FINAL_BAD)/equiv,sclk)
	$(EQUIV_VERDICT) $(EQUIV_FINAL_BAD)/equiv --design dem_tile --expect-difference | tee $@
