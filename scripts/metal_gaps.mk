# Metal gaps across whole layouts: every gap between two shapes of one metal layer, measured at any
# edges and corners, against the smallest spacing that the kit allows on that layer
# (scripts/metal_gaps.py). Included from the Makefile; the power-recovered build's check-gaps-lp
# is in scripts/lp_top.mk.

GAPS := $(BUILD)/gaps
GAPS_TILE_LAYERS := M1,M2,M3,M4,M5,M6
GAPS_TOP_LAYERS := M1,M2,M3,M4,M5,M6,M7,M8,M9

.PHONY: check-gaps check-gaps-bad check-gaps-mute

# $(call metal_gaps,name,gds,cell,layers) measures one layout into $(GAPS)/NAME.log and fails on a
# gap below the kit's spacing or on a check that could not run
define metal_gaps
@mkdir -p $(GAPS)
$(PYTHON_LAYOUT) scripts/metal_gaps.py $(2) --top $(3) --layers $(4) > $(GAPS)/$(1).log 2>&1 || \
    { cat $(GAPS)/$(1).log; echo "$(1): metal gaps below the kit's spacing, or the check did not run"; exit 1; }
@cat $(GAPS)/$(1).log
endef

check-gaps: $(TILE)/final.gds $(TOP)/final.gds
	$(call metal_gaps,tile,$(TILE)/final.gds,dem_tile,$(GAPS_TILE_LAYERS))
	$(call metal_gaps,top,$(TOP)/final.gds,dem_top,$(GAPS_TOP_LAYERS))

check-gaps-mute: $(MUTE)/final.gds
	$(call metal_gaps,mute,$(MUTE)/final.gds,dem_top,$(GAPS_TOP_LAYERS))

# Bad inputs: the tile's GDS with a line end 10 nm from a wire's side and two wires 15 nm apart
# on M2 and on M3 must fail with each of the four listed where it was drawn; a missing file must
# fail as well
check-gaps-bad: $(TILE)/final.gds
	@mkdir -p $(GAPS)/bad
	$(PYTHON_LAYOUT) scripts/metal_gaps_bad.py $(TILE)/final.gds $(GAPS)/bad/dem_tile.gds --top dem_tile > $(GAPS)/bad/drawn.log
	@test $$(grep -c '^metal_gaps_bad: M[23] gap' $(GAPS)/bad/drawn.log) -eq 4 || { cat $(GAPS)/bad/drawn.log; exit 1; }
	@$(PYTHON_LAYOUT) scripts/metal_gaps.py $(GAPS)/bad/dem_tile.gds --top dem_tile --layers $(GAPS_TILE_LAYERS) > $(GAPS)/bad/check.log 2>&1; \
	    status=$$?; test $$status -eq 1 || { cat $(GAPS)/bad/check.log; echo "the gap check gave exit $$status on the bad layout, not 1"; exit 1; }
	@sed -n 's/^metal_gaps_bad: //p' $(GAPS)/bad/drawn.log | while read -r gap; do \
	    grep -qF "  $$gap" $(GAPS)/bad/check.log || { cat $(GAPS)/bad/check.log; echo "the gap check did not list: $$gap"; exit 1; }; done
	@echo "the gap check caught every drawn gap:"; grep '^  M' $(GAPS)/bad/check.log
	@$(PYTHON_LAYOUT) scripts/metal_gaps.py $(GAPS)/bad/missing.gds --top dem_tile > $(GAPS)/bad/missing.log 2>&1; \
	    status=$$?; test $$status -eq 2 || { cat $(GAPS)/bad/missing.log; echo "the gap check gave exit $$status on a missing file, not 2"; exit 1; }
	@echo "the gap check failed on a missing file: $$(head -n 1 $(GAPS)/bad/missing.log)"
