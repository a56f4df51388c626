# Floorplan checks of the tile and the top, and the bad inputs that each must catch

.PHONY: check-floorplan check-floorplan-place check-floorplan-top check-floorplan-bad check-floorplan-top-bad \
        check-floorplan-bad-notch check-floorplan-bad-scan check-floorplan-bad-outline \
        check-floorplan-top-bad-mirror check-floorplan-top-bad-channel check-floorplan-top-bad-m8 \
        check-floorplan-top-bad-notch-wire check-floorplan-top-bad-notch-cell check-floorplan-top-bad-bumps

FLOORPLAN_WORK ?= $(BUILD)/floorplan
FLOORPLAN_TILE_DEF ?= $(BUILD)/dem_tile/final.def
FLOORPLAN_PLACE_DEF ?= $(BUILD)/dem_tile/place_global.def
FLOORPLAN_TOP_DEF ?= $(BUILD)/dem_top/final.def
FLOORPLAN_TILE_LEF ?= $(BUILD)/dem_tile/dem_tile.lef
FLOORPLAN_BUMPS ?= $(BUILD)/dem_top/bumps.csv
FLOORPLAN_SOURCES ?= signoff/dem_top.sources.toml

# The clock tree, hold buffers and the ECO come after global placement. They added 1.7 points of
# the L in the L = 14 run (3,786.5 to 3,899.9 um2), so the globally placed tile may sit up to
# 2 points below the routed tile's band. Cells are only added later, so the upper edge holds.
FLOORPLAN_PLACE_GROWTH ?= 2

FLOORPLAN_PLACE_CHECK = python3 scripts/check_floorplan.py --limits signoff/dem_tile$(GRADE_SUFFIX).limits.toml --growth $(FLOORPLAN_PLACE_GROWTH)
FLOORPLAN_TOP_CHECK = python3 -B scripts/check_floorplan_top.py --limits signoff/dem_top$(GRADE_SUFFIX).limits.toml --tile-lef $(FLOORPLAN_TILE_LEF) \
    --bumps $(FLOORPLAN_BUMPS) --sources $(FLOORPLAN_SOURCES)

# A stage writes its DEF with its database
$(BUILD)/dem_tile/%.def: $(BUILD)/dem_tile/%.odb ;
$(BUILD)/dem_top/%.def: $(BUILD)/dem_top/%.odb ;

# Routed tile for sign-off, globally placed tile for CI, routed top
check-floorplan: $(FLOORPLAN_TILE_DEF)
	python3 scripts/check_floorplan.py --limits signoff/dem_tile$(GRADE_SUFFIX).limits.toml $(FLOORPLAN_TILE_DEF)

check-floorplan-place: $(FLOORPLAN_PLACE_DEF)
	$(FLOORPLAN_PLACE_CHECK) $(FLOORPLAN_PLACE_DEF)

check-floorplan-top: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_TOP_DEF)

# $(call floorplan_edit,sed or awk,edit,original,copy) writes an edited copy of a layout file and
# fails when the edit changed nothing
define floorplan_edit
@mkdir -p $(FLOORPLAN_WORK)
$(1) -f $(2) $(3) > $(4)
@! cmp -s $(3) $(4) || { echo "$(2) changed nothing in $(3)"; exit 1; }
endef

# $(call floorplan_bad,name,check command,expected line[,second expected line]) runs a check on a
# bad input and fails unless the check fails with every expected line (extended regular
# expressions)
define floorplan_bad
@mkdir -p $(FLOORPLAN_WORK)
@if $(2) > $(FLOORPLAN_WORK)/$(1).log 2>&1; then cat $(FLOORPLAN_WORK)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
@for expected in '$(3)' $(if $(4),'$(4)'); do \
    grep -q -E -- "$$expected" $(FLOORPLAN_WORK)/$(1).log || { grep FAIL $(FLOORPLAN_WORK)/$(1).log | head -n 5; \
    echo "$(1): failed, but not on '$$expected'"; exit 1; }; \
    echo "$(1): caught, $$(grep -m 1 -E -- "$$expected" $(FLOORPLAN_WORK)/$(1).log)"; done
endef

# Tile, on the globally placed DEF so that CI can run them
check-floorplan-bad: check-floorplan-bad-notch check-floorplan-bad-scan check-floorplan-bad-outline

check-floorplan-bad-notch:
	$(call floorplan_bad,tile_notch,python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def,lies in the notch,the wrong edge)

check-floorplan-bad-scan: $(FLOORPLAN_PLACE_DEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_tile_unstitched.sed,$(FLOORPLAN_PLACE_DEF),$(FLOORPLAN_WORK)/tile_unstitched.def)
	$(call floorplan_bad,tile_unstitched,$(FLOORPLAN_PLACE_CHECK) $(FLOORPLAN_WORK)/tile_unstitched.def,not stitched into chains)

check-floorplan-bad-outline: $(FLOORPLAN_PLACE_DEF)
	$(call floorplan_edit,awk,tests/cases/floorplan_tile_outline.awk,$(FLOORPLAN_PLACE_DEF),$(FLOORPLAN_WORK)/tile_outline.def)
	$(call floorplan_bad,tile_outline,$(FLOORPLAN_PLACE_CHECK) $(FLOORPLAN_WORK)/tile_outline.def,is not the frozen,utilization .* is outside)

# Top, on the routed top
check-floorplan-top-bad: check-floorplan-top-bad-mirror check-floorplan-top-bad-channel check-floorplan-top-bad-m8 \
    check-floorplan-top-bad-notch-wire check-floorplan-top-bad-notch-cell check-floorplan-top-bad-bumps

check-floorplan-top-bad-mirror: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_top_mirror.sed,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_WORK)/top_mirror.def)
	$(call floorplan_bad,top_mirror,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_WORK)/top_mirror.def,u_tile5 in the north row is placed N)

check-floorplan-top-bad-channel: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,awk,tests/cases/floorplan_top_channel.awk,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_WORK)/top_channel.def)
	$(call floorplan_bad,top_channel,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_WORK)/top_channel.def,channel between u_tile0 and u_tile1 is 15)

check-floorplan-top-bad-m8: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_top_m8.sed,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_WORK)/top_m8.def)
	$(call floorplan_bad,top_m8,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_WORK)/top_m8.def,signal net sample_ch0\[0\] has a wire or via on M8)

check-floorplan-top-bad-notch-wire: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_top_notch_wire.sed,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_WORK)/top_notch_wire.def)
	$(call floorplan_bad,top_notch_wire,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_WORK)/top_notch_wire.def,signal net sample_ch0\[0\] has a M7 shape in the notch of u_tile0)

check-floorplan-top-bad-notch-cell: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_top_notch_cell.sed,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_WORK)/top_notch_cell.def)
	$(call floorplan_bad,top_notch_cell,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_WORK)/top_notch_cell.def,cell u_tile_gate0\.u_icg .* lies in the notch of u_tile0)

FLOORPLAN_BAD_BUMPS = --bumps $(FLOORPLAN_WORK)/top_bumps.csv --sources $(FLOORPLAN_WORK)/top_sources.toml

check-floorplan-top-bad-bumps: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TILE_LEF)
	$(call floorplan_edit,sed,tests/cases/floorplan_top_sources.sed,$(FLOORPLAN_SOURCES),$(FLOORPLAN_WORK)/top_sources.toml)
	cat $(FLOORPLAN_BUMPS) tests/cases/floorplan_top_bump.csv > $(FLOORPLAN_WORK)/top_bumps.csv
	$(call floorplan_bad,top_bumps,$(FLOORPLAN_TOP_CHECK) $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_BAD_BUMPS),VDD_DEM bump at .5\.000,VDD_DEM feed point .5\.000)
