# Hand-off views of both levels, each read back once written, and the pictures and tables of the
# integration notes

VIEWS := $(BUILD)/views
VIEW_TILE := $(VIEWS)/dem_tile
VIEW_TOP := $(VIEWS)/dem_top
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
PYTHON_LAYOUT := $(or $(PYTHON_EXE),python3)
DOC_IMAGE_LIMIT := 153600

VIEW_SUFFIXES_dem_tile := .lef .gds .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc
VIEW_SUFFIXES_dem_top := $(VIEW_SUFFIXES_dem_tile) .upf _tiles_off.sdc
view_files = $(addprefix $(2)/$(1),$(VIEW_SUFFIXES_$(1)))
VIEW_TILE_FILES := $(call view_files,dem_tile,$(VIEW_TILE))
VIEW_TOP_FILES := $(call view_files,dem_top,$(VIEW_TOP))

.PHONY: views views-tile-handoff views-top-handoff view-check views-check-bad doc-images doc-tables

views: views-tile-handoff views-top-handoff
views-tile-handoff: $(VIEW_WORK)/dem_tile.loaded
views-top-handoff: $(VIEW_WORK)/dem_top.loaded

# $(call view_run,script,environment,log) runs one Tcl file in the router for the views
define view_run
@mkdir -p $(@D) $(VIEW_WORK)
$(2) VIEW_WORK=$(VIEW_WORK) $(call FLOW_RUN,$(1)) > $(VIEW_WORK)/$(3).log 2>&1 || { tail -20 $(VIEW_WORK)/$(3).log; exit 1; }
$(PNR_LOG_CHECK) $(VIEW_WORK)/$(3).log
endef

# $(call view_check,level,folder,summary) reads back one level's views: every file non-empty, the
# netlist with its constraints, abstract and timing views in the router, then with the parasitics
# of each corner in a session of its own, and the GDS in KLayout. The top is linked against the
# tile's hand-off abstract and timing views.
view_env = VIEW_LEVEL=$(1) VIEW_DIR=$(2) VIEW_BLOCK_LEFS="$(if $(filter dem_top,$(1)),$(VIEW_TILE)/dem_tile.lef)" \
    VIEW_BLOCK_LIBS="$(if $(filter dem_top,$(1)),ss $(VIEW_TILE)/dem_tile_SS.lib tt $(VIEW_TILE)/dem_tile_TT.lib ff $(VIEW_TILE)/dem_tile_FF.lib)"

define view_check
@for file in $(call view_files,$(1),$(2)); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
@mkdir -p $(VIEW_WORK)
$(call view_env,$(1),$(2)) $(PNR) scripts/view_load.tcl > $(VIEW_WORK)/$(notdir $(3)).log 2>&1 || { tail -20 $(VIEW_WORK)/$(notdir $(3)).log; exit 1; }
$(PNR_LOG_CHECK) $(VIEW_WORK)/$(notdir $(3)).log
for corner in $(VIEW_CORNERS); do log=$(VIEW_WORK)/$(notdir $(3))_$$corner.log; \
    VIEW_SPEF=$$corner $(call view_env,$(1),$(2)) $(PNR) scripts/view_load.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
    $(PNR_LOG_CHECK) $$log || exit 1; done
grep -h '^view \|^VIEWS LOADED' $(VIEW_WORK)/$(notdir $(3)).log $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(notdir $(3))_$(corner).log) > $(3).part
$(PYTHON_LAYOUT) scripts/view_gds.py $(2)/$(1).gds --top $(1) $(if $(filter dem_top,$(1)),--block dem_tile 8) >> $(3).part
mv $(3).part $(3)
cat $(3)
endef

# Tile: the flow's abstract, GDS, timing views and netlist
$(VIEW_TILE)/dem_tile.lef: $(TILE)/dem_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TILE)/dem_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TILE)/dem_tile_%.lib: $(TILE)/dem_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TILE)/dem_tile_%.spef: $(TILE)/dem_tile_%.lib
	@mkdir -p $(@D)
	cp $(TILE)/dem_tile_$*.spef $@

$(VIEW_TILE)/dem_tile.v: $(TILE)/final.odb
	@mkdir -p $(@D)
	cp $(TILE)/final.v $@

# Tile constraints of each mode, written by the router
$(VIEW_WORK)/dem_tile_sdc.stamp: FORCE $(TILE)/final.odb $(TILE_SETUP) flow/dem_tile/sdc.tcl \
        $(TILE_CONSTRAINTS)/func.sdc $(TILE_CONSTRAINTS)/shift.sdc
	$(content_stamp)

$(VIEW_TILE)/dem_tile_%.sdc: $(VIEW_WORK)/dem_tile_sdc.stamp
	$(call view_run,flow/dem_tile/sdc.tcl,FLOW_MODE=$* FLOW_BUILD=$(TILE) VIEW_DIR=$(VIEW_TILE),dem_tile_sdc_$*)
	test -s $@

# Top: the flow's GDS with the tiles merged, the netlist with the tiles as instances, power intent
$(VIEW_TOP)/dem_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_TOP)/dem_top.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.v $@

$(VIEW_TOP)/dem_top.upf: upf/dem_top.upf
	@mkdir -p $(@D)
	cp $< $@

# Top abstract: the die blocked but for the notches, and the metal and cuts that lie past the die
# (the edge rows' rails and the tiles' at the south and north edges) blocked where they are
$(VIEW_WORK)/dem_top_abstract.stamp: FORCE $(TOP)/final.odb $(TOP_SETUP) flow/dem_top/abstract.tcl scripts/lef_overhang.py
	$(content_stamp)

$(VIEW_TOP)/dem_top.lef: $(VIEW_WORK)/dem_top_abstract.stamp $(TOP)/final.gds
	$(call view_run,flow/dem_top/abstract.tcl,$(TOP_ENV) VIEW_DIR=$(VIEW_TOP),dem_top_abstract)
	grep -h '^abstract\|^notch' $(VIEW_WORK)/dem_top_abstract.log
	$(PYTHON_LAYOUT) scripts/lef_overhang.py $@ $(TOP)/final.gds --cell dem_top

# Top constraints of each mode, written by the router
$(VIEW_WORK)/dem_top_sdc.stamp: FORCE $(TOP)/final.odb $(TOP_SETUP) flow/dem_top/sdc.tcl
	$(content_stamp)

$(VIEW_TOP)/dem_top_%.sdc: $(VIEW_WORK)/dem_top_sdc.stamp
	$(call view_run,flow/dem_top/sdc.tcl,$(TOP_ENV) FLOW_MODE=$* VIEW_DIR=$(VIEW_TOP),dem_top_sdc_$*)
	test -s $@

# Top timing views and parasitics, one corner a session, from the functional constraints without
# drivers and the tiles' views of the same corner
$(VIEW_WORK)/dem_top_views.stamp: FORCE $(TOP)/final.odb $(FLOW_LIB) flow/dem_top/views.tcl $(VIEW_TOP)/dem_top_func.sdc \
        $(TOP_TILE_LEF) $(foreach corner,$(VIEW_CORNERS),$(TILE)/dem_tile_$(corner).lib)
	$(content_stamp)

$(VIEW_TOP)/dem_top_%.lib $(VIEW_TOP)/dem_top_%.spef: $(VIEW_WORK)/dem_top_views.stamp
	$(call view_run,flow/dem_top/views.tcl,$(TOP_ENV) FLOW_CORNERS=$(shell echo $* | tr A-Z a-z) \
	    VIEW_DIR=$(VIEW_TOP) VIEW_SDC=$(VIEW_TOP)/dem_top_func.sdc,dem_top_views_$*)
	test -s $(VIEW_TOP)/dem_top_$*.lib && test -s $(VIEW_TOP)/dem_top_$*.spef

# Read-back of each level
$(VIEW_WORK)/dem_tile.loaded: $(VIEW_TILE_FILES) scripts/view_load.tcl scripts/view_gds.py
	$(call view_check,dem_tile,$(VIEW_TILE),$@)

$(VIEW_WORK)/dem_top.loaded: $(VIEW_TOP_FILES) $(VIEW_WORK)/dem_tile.loaded scripts/view_load.tcl scripts/view_gds.py
	$(call view_check,dem_top,$(VIEW_TOP),$@)

# One read-back on a folder named on the command line, with no rule to remake its files
view-check:
	$(call view_check,$(CHECK_LEVEL),$(CHECK_DIR),$(CHECK_SUMMARY))

# The read-back must fail on each of four bad copies of the tile's views: an empty constraints
# file, a Liberty cut short, parasitics without one net, and a GDS cut short
VIEW_BAD := $(VIEWS)/bad

views-check-bad: $(VIEW_WORK)/dem_tile.loaded
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	@for case in sdc liberty spef gds; do cp -rl $(VIEW_TILE) $(VIEW_BAD)/$$case; done
	@rm $(VIEW_BAD)/sdc/dem_tile_shift.sdc && touch $(VIEW_BAD)/sdc/dem_tile_shift.sdc
	@rm $(VIEW_BAD)/liberty/dem_tile_TT.lib && head -c 60000 $(VIEW_TILE)/dem_tile_TT.lib > $(VIEW_BAD)/liberty/dem_tile_TT.lib
	@rm $(VIEW_BAD)/spef/dem_tile_FF.spef && awk '/^\*D_NET/ { nets++ } nets == 1 { next } /^\*END/ && nets == 1 { nets++; next } { print }' \
	    $(VIEW_TILE)/dem_tile_FF.spef > $(VIEW_BAD)/spef/dem_tile_FF.spef
	@rm $(VIEW_BAD)/gds/dem_tile.gds && head -c 2000000 $(VIEW_TILE)/dem_tile.gds > $(VIEW_BAD)/gds/dem_tile.gds
	@for case in sdc:'dem_tile_shift.sdc is missing or empty' liberty:'^view dem_tile_SS.lib' \
	        spef:'dem_tile_FF.spef: .* drivers with loads have no parasitics' gds:'^view_gds: '; do \
	    name=$${case%%:*}; expected=$${case#*:}; log=$(VIEW_BAD)/$$name.log; \
	    if $(MAKE) --no-print-directory view-check CHECK_LEVEL=dem_tile CHECK_DIR=$(VIEW_BAD)/$$name \
	        CHECK_SUMMARY=$(VIEW_BAD)/$$name.loaded VIEW_WORK=$(VIEW_BAD) > $$log 2>&1; then \
	        cat $$log; echo "the view check passed the bad $$name"; exit 1; fi; \
	    logs="$$log $$(ls $(VIEW_BAD)/$$name.loaded*.log 2>/dev/null)"; \
	    if [ $$name = liberty ] && grep -q '^view dem_tile_TT.lib' $$logs; then \
	        echo "the view check read the cut Liberty"; exit 1; fi; \
	    grep -q "$$expected" $$logs || { tail -5 $$log; echo "the view check failed the bad $$name for another reason"; exit 1; }; \
	    echo "the view check caught the bad $$name:"; grep -v '^make' $$log | tail -2 | sed 's/^/    /'; \
	done

# Pictures of the integration notes: the drop on each rail through both levels from the sign-off
# runs, and the routed top. The documents take PNG8 of at most 150 kB.
# The 1 GHz grade's go to doc/images/g1000.
DOC_IMAGE_DIR := doc/images$(if $(GRADE),/$(GRADE))
DOC_IMAGES := $(addprefix $(DOC_IMAGE_DIR)/,ir_VDD.png ir_VDD_DEM.png ir_VSS.png dem_top_routed.png)

doc-images: $(TOP)/final.png scripts/ir_pictures.py | $(TOP)/final.odb $(TILE)/final.odb
	@mkdir -p $(DOC_IMAGE_DIR)
	python3 scripts/ir_pictures.py --tile $(SIGNOFF_TILE_RUN) --top $(SIGNOFF_TOP_RUN) \
	    --top-def $(TOP)/final.def --tile-def $(TILE)/final.def --bumps $(TOP)/bumps.csv --out $(DOC_IMAGE_DIR)
	convert $(TOP)/final.png -colors 64 PNG8:$(DOC_IMAGE_DIR)/dem_top_routed.png
	$(if $(GRADE),cp $(TILE)/final.png $(DOC_IMAGE_DIR)/dem_tile_routed.png)
	@for image in $(DOC_IMAGES); do size=$$(stat -c %s $$image); echo "$$image: $$size bytes"; \
	    test $$size -le $(DOC_IMAGE_LIMIT) || { echo "$$image is over $(DOC_IMAGE_LIMIT) bytes"; exit 1; }; done

# Notch boxes and bump map of the integration notes, from the final top
doc-tables: scripts/die_tables.py | $(TOP)/final.odb $(TILE)/final.odb
	python3 scripts/die_tables.py --top-def $(TOP)/final.def --tile-def $(TILE)/final.def --bumps $(TOP)/bumps.csv \
	    --doc doc/integration.rst
