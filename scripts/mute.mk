# Channel-mute ECO of the top: patched sources, the patched RTL's synthesis as the equivalence
# reference, the patch logic and the ECO stage on the released top database

ECO_SOURCES := build/eco
MUTE := $(BUILD)/dem_top_mute
MUTE_DESIGN := designs/dem_top$(GRADE_SUFFIX)_mute.json
MUTE_RTL := $(if $(wildcard $(MUTE_DESIGN)),$(call design_files,$(MUTE_DESIGN)))
MUTE_ENV = FLOW_BUILD=$(MUTE) TILE_LEF=$(TOP_TILE_LEF) TILE_VIEWS=$(BUILD)/dem_tile

.PHONY: eco-sources synth-mute patch-mute eco-mute gds-mute picture-mute mute

# Patched copies of the released RTL and benches; the released files are never edited
eco-sources: $(ECO_SOURCES)/rtl/patched $(ECO_SOURCES)/tb/patched

$(ECO_SOURCES)/rtl.stamp: FORCE $(wildcard rtl/*.v rtl/sim/*.v) eco/rtl.patch
	$(content_stamp)

$(ECO_SOURCES)/rtl/patched: $(ECO_SOURCES)/rtl.stamp
	rm -rf $(@D) && cp -r rtl $(@D)
	patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_SOURCES)/tb.stamp: FORCE $(wildcard tb/*.sv) $(wildcard eco/tb*.patch)
	$(content_stamp)

$(ECO_SOURCES)/tb/patched: $(ECO_SOURCES)/tb.stamp
	rm -rf $(@D) && cp -r tb $(@D)
	for patch in $(sort $(wildcard eco/tb*.patch)); do patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(filter $(ECO_SOURCES)/rtl/%,$(MUTE_RTL)): $(ECO_SOURCES)/rtl/patched ;

# Patched RTL, synthesized by the same script as the released top; it is not laid out
synth-mute: $(MUTE)/synth.v

$(MUTE)/synth.stamp $(MUTE)/patch/synth.stamp: STAMP_SETTINGS = $(SYNTH_GRADE) $(RTL_DEFINES)
$(MUTE)/synth.stamp: FORCE $(MUTE_RTL) $(MUTE_DESIGN) $(SYNTH_INPUTS) $(TOP_SDC)
	$(content_stamp)

$(MUTE)/synth.v: $(MUTE)/synth.stamp
	$(SYNTH) dem_top $(MUTE) $(TOP_CONSTRAINTS)/flow.sdc dem_tile $(MUTE_RTL) > $(MUTE)/synth.log 2>&1 || { tail -20 $(MUTE)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(MUTE)/synth.log
	grep '^cells' $(MUTE)/synth.log

# Patch logic: the mute unit and the gates in front of the changed registers' D pins
MUTE_PATCH_RTL := flow/dem_top/mute_patch.v $(ECO_SOURCES)/rtl/dem_sync.v $(ECO_SOURCES)/rtl/dem_mute.v

patch-mute: $(MUTE)/patch/synth.v

$(MUTE)/patch/synth.stamp: FORCE $(MUTE_PATCH_RTL) $(SYNTH_INPUTS) $(TOP_CONSTRAINTS)/mute/patch.sdc
	$(content_stamp)

$(MUTE)/patch/synth.v: $(MUTE)/patch/synth.stamp
	$(SYNTH) dem_mute_patch $(MUTE)/patch $(TOP_CONSTRAINTS)/mute/patch.sdc "" $(MUTE_PATCH_RTL) > $(MUTE)/patch/synth.log 2>&1 || { tail -20 $(MUTE)/patch/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(MUTE)/patch/synth.log
	grep '^cells' $(MUTE)/patch/synth.log

# The ECO on the released top database, which make rebuilds from the released sources
eco-mute: $(MUTE)/final.odb

$(MUTE)/patch/cells.tcl: $(MUTE)/patch/synth.v $(MUTE)/synth.v scripts/mute_patch.py
	python3 scripts/mute_patch.py $(MUTE)/patch/synth.v $(MUTE)/synth.v $@

$(MUTE)/final.stamp: FORCE $(TOP)/final.odb $(MUTE)/patch/cells.tcl $(TOP_SETUP) flow/dem_top/mute.tcl
	$(content_stamp)

$(MUTE)/final.odb: $(MUTE)/final.stamp
	cp $(TOP)/final.odb $(MUTE)/start.odb
	$(MUTE_ENV) MUTE_PATCH_TCL=$(MUTE)/patch/cells.tcl $(call FLOW_RUN,flow/dem_top/mute.tcl) > $(MUTE)/eco.log 2>&1 || { tail -20 $(MUTE)/eco.log; exit 1; }
	$(PNR_LOG_CHECK) $(MUTE)/eco.log
	grep -h "^mute\|^scan\|^final:\|^eco_start\|^global route" $(MUTE)/eco.log

gds-mute: $(MUTE)/final.gds

$(MUTE)/final.gds: $(MUTE)/final.odb $(TOP_TILE_LEF) $(TOP_TILE_GDS) scripts/gds_merge.py
	python3 scripts/gds_merge.py $(MUTE)/final.def $(MUTE)/final.part.gds \
	    --macro $(TOP_TILE_LEF) $(TOP_TILE_GDS) > $(MUTE)/gds.log 2>&1 || { tail -20 $(MUTE)/gds.log; exit 1; }
	mv $(MUTE)/final.part.gds $@
	grep '^gds_merge' $(MUTE)/gds.log

mute: $(MUTE)/synth.v $(MUTE)/final.gds
