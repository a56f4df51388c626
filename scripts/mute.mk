# Channel-mute ECO of the top: patched sources, the patched RTL's synthesis as the equivalence
# reference, the patch logic and the ECO stage on the released top database

ECO_SOURCES := build/eco
MUTE := $(BUILD)/dem_top_mute
MUTE_DESIGN := designs/dem_top$(DESIGN_SUFFIX)_mute.json
MUTE_RTL := $(if $(wildcard $(MUTE_DESIGN)),$(call design_files,$(MUTE_DESIGN)))
MUTE_ENV = FLOW_BUILD=$(MUTE) TILE_LEF=$(TOP_TILE_LEF) TILE_VIEWS=$(BUILD)/dem_tile

.PHONY: eco-sources synth-mute patch-mute eco-mute gds-mute picture-mute mute mute-doc-images

# Patched copies of the released RTL and benches; the released files are never edited. The
# copies serve both grades, so they take no grade's settings.
eco-sources: $(ECO_SOURCES)/rtl/patched $(ECO_SOURCES)/tb/patched

$(ECO_SOURCES)/rtl.stamp $(ECO_SOURCES)/tb.stamp: STAMP_SETTINGS =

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

mute: $(MUTE)/synth.v $(MUTE)/final.gds $(MUTE)/final.png

# Hand-off views of the ECO'd top, next to the released ones and read back the same way. The
# tiles' views are the released ones.
VIEW_MUTE := $(VIEWS)/dem_top_mute
VIEW_MUTE_FILES := $(call view_files,dem_top,$(VIEW_MUTE))

.PHONY: views-mute

views-mute: $(VIEW_WORK)/dem_top_mute.loaded

$(VIEW_MUTE)/dem_top.gds: $(MUTE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_MUTE)/dem_top.v: $(MUTE)/final.odb
	@mkdir -p $(@D)
	cp $(MUTE)/final.v $@

$(VIEW_MUTE)/dem_top.upf: upf/dem_top.upf
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_WORK)/dem_top_mute_abstract.stamp: FORCE $(MUTE)/final.odb $(TOP_SETUP) flow/dem_top/abstract.tcl scripts/lef_overhang.py
	$(content_stamp)

$(VIEW_MUTE)/dem_top.lef: $(VIEW_WORK)/dem_top_mute_abstract.stamp $(MUTE)/final.gds
	$(call view_run,flow/dem_top/abstract.tcl,$(MUTE_ENV) VIEW_DIR=$(VIEW_MUTE),dem_top_mute_abstract)
	grep -h '^abstract\|^notch' $(VIEW_WORK)/dem_top_mute_abstract.log
	$(PYTHON_LAYOUT) scripts/lef_overhang.py $@ $(MUTE)/final.gds --cell dem_top

$(VIEW_WORK)/dem_top_mute_sdc.stamp: FORCE $(MUTE)/final.odb $(TOP_SETUP) flow/dem_top/sdc.tcl
	$(content_stamp)

$(VIEW_MUTE)/dem_top_%.sdc: $(VIEW_WORK)/dem_top_mute_sdc.stamp
	$(call view_run,flow/dem_top/sdc.tcl,$(MUTE_ENV) FLOW_MODE=$* VIEW_DIR=$(VIEW_MUTE),dem_top_mute_sdc_$*)
	test -s $@

$(VIEW_WORK)/dem_top_mute_views.stamp: FORCE $(MUTE)/final.odb $(FLOW_LIB) flow/dem_top/views.tcl $(VIEW_MUTE)/dem_top_func.sdc \
        $(TOP_TILE_LEF) $(foreach corner,$(VIEW_CORNERS),$(TILE)/dem_tile_$(corner).lib)
	$(content_stamp)

$(VIEW_MUTE)/dem_top_%.lib $(VIEW_MUTE)/dem_top_%.spef: $(VIEW_WORK)/dem_top_mute_views.stamp
	$(call view_run,flow/dem_top/views.tcl,$(MUTE_ENV) FLOW_CORNERS=$(shell echo $* | tr A-Z a-z) \
	    VIEW_DIR=$(VIEW_MUTE) VIEW_SDC=$(VIEW_MUTE)/dem_top_func.sdc,dem_top_mute_views_$*)
	test -s $(VIEW_MUTE)/dem_top_$*.lib && test -s $(VIEW_MUTE)/dem_top_$*.spef

$(VIEW_WORK)/dem_top_mute.loaded: $(VIEW_MUTE_FILES) $(VIEW_WORK)/dem_tile.loaded scripts/view_load.tcl scripts/view_gds.py
	$(call view_check,dem_top,$(VIEW_MUTE),$@)

# Equivalence of the ECO'd final netlist with the patched RTL, and the released final netlist,
# which lacks the mute, against the same RTL, which must be refuted
EQUIV_FINAL_MUTE = $(EQUIV_BUILD)/dem_top_mute/equiv_final
EQUIV_FINAL_MUTE_BAD = $(EQUIV_BUILD)/dem_top_mute/equiv_released

.PHONY: equiv-final-mute equiv-final-mute-bad

equiv-final-mute: $(MUTE)/equiv_final.pass

$(MUTE)/equiv_final.stamp: FORCE $(MUTE)/final.v $(MUTE)/synth.v $(MUTE_RTL) $(EQUIV_FINAL_INPUTS)
	$(content_stamp)

$(MUTE)/equiv_final.pass: $(MUTE)/equiv_final.stamp
	$(call EQUIV_FINAL_RUN,dem_top,$(abspath $(MUTE_RTL)),$(MUTE)/final.v,$(MUTE)/stages,$(EQUIV_FINAL_MUTE),sclk pclk tclk,dem_tile)
	$(EQUIV_VERDICT) $(EQUIV_FINAL_MUTE) --design dem_top | tee $@

equiv-final-mute-bad: $(MUTE)/equiv_released.pass

$(MUTE)/equiv_released.stamp: FORCE $(TOP)/final.v $(MUTE)/synth.v $(MUTE_RTL) $(EQUIV_FINAL_INPUTS)
	$(content_stamp)

$(MUTE)/equiv_released.pass: $(MUTE)/equiv_released.stamp
	$(call EQUIV_FINAL_RUN,dem_top,$(abspath $(MUTE_RTL)),$(TOP)/final.v,$(MUTE)/stages,$(EQUIV_FINAL_MUTE_BAD),sclk pclk tclk,dem_tile)
	$(EQUIV_VERDICT) $(EQUIV_FINAL_MUTE_BAD) --design dem_top --expect-difference | tee $@

# Whole sign-off of the ECO'd top, after the released top's, and the own checks that read it
SIGNOFF_MUTE_RUN := build/signoff/dem_top$(GRADE_SUFFIX)_mute
FLAT_MUTE := $(MUTE)/flat

.PHONY: signoff-mute mute-own-checks flat-timing-mute ir-maps-mute check-slvt-mute

# The bench of the ECO'd top is the patched copy, which the run reads from build/eco
signoff-mute: signoff-top mute $(ECO_SOURCES)/tb/patched
	signoff run signoff/dem_top$(GRADE_SUFFIX)_mute.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

mute-own-checks: signoff-mute
	$(MAKE) flat-timing-mute ir-maps-mute check-slvt-mute equiv-final-mute equiv-final-mute-bad mute-checks mute-checks-bad views-mute \
	    check-gaps-mute

flat-timing-mute:
	$(MAKE) flat-timing FLAT=$(FLAT_MUTE) SIGNOFF_TOP_RUN=$(SIGNOFF_MUTE_RUN)

ir-maps-mute:
	python3 scripts/ir_maps.py --tile $(SIGNOFF_TILE_RUN) --top $(SIGNOFF_MUTE_RUN) --maps $(MUTE)/ir_maps

check-slvt-mute:
	python3 scripts/slvt_share.py --build $(BUILD) --top $(MUTE)/final.def

# Pictures of the ECO'd top with the new cells marked, for the documents
MUTE_KIT_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MUTE_IMAGE_DIR := doc/images/mute$(if $(GRADE),_$(GRADE))

picture-mute: $(MUTE)/final.png

$(MUTE)/final.png: $(MUTE)/final.odb scripts/mute_picture.py $(TOP_TILE_LEF)
	python3 scripts/mute_picture.py $(MUTE)/final.def $(addprefix --lef ,$(MUTE_KIT_LEF) $(TOP_TILE_LEF)) \
	    --out $@ --zoom $(MUTE)/west.png

mute-doc-images: $(MUTE)/final.png
	@mkdir -p $(MUTE_IMAGE_DIR)
	cp $(MUTE)/final.png $(MUTE_IMAGE_DIR)/dem_top_mute.png
	cp $(MUTE)/west.png $(MUTE_IMAGE_DIR)/dem_top_mute_west.png
