# Power-recovered top (dem_top_lp): the released 850 MHz top with channel mute over eight
# dem_tile_lp, for make GRADE=lp BUILD=build/lp

LP_TARGETS := signoff-lp signoff-tile-lp signoff-top-lp lp-own-checks lp-tile-checks lp-top-checks top-lp \
    gds-top-lp check-abstract-lp check-abstract-lp-bad check-slvt-lp equiv-final-lp equiv-final-lp-bad \
    lp-mute-checks views-lp check-gaps-lp

.PHONY: $(LP_TARGETS)

RELEASE_BUILD ?= build

# Without GRADE=lp, or in the released build folder, TILE is the released tile, which these
# targets would then sign off and check under the recovered tile's name
LP_BUILD := $(and $(filter lp,$(GRADE)),$(filter-out $(abspath $(RELEASE_BUILD)),$(abspath $(BUILD))))

ifneq ($(LP_BUILD),)

LP_TOP := $(BUILD)/dem_top_lp
LP_MUTE := $(RELEASE_BUILD)/dem_top_mute
LP_TILE_LEF := $(TILE)/dem_tile.lef
LP_RELEASED_LEF := $(RELEASE_BUILD)/dem_tile/dem_tile.lef
LP_TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/dem_tile_$(corner).lib)

# Abstract of the recovered tile against the released one
lp_same_abstract = cmp -s $(1) $(2) || { diff $(1) $(2) | head -n 8; \
    echo "abstract: $(2) differs from the released $(1), so dem_top_lp cannot keep the layout of dem_top_mute"; exit 1; }

check-abstract-lp: $(LP_TOP)/abstract.same

$(LP_TOP)/abstract.same: $(LP_RELEASED_LEF) $(LP_TILE_LEF)
	@mkdir -p $(@D)
	@$(call lp_same_abstract,$(LP_RELEASED_LEF),$(LP_TILE_LEF))
	sha256sum $^ > $@
	@echo "abstract: $(LP_TILE_LEF) is the released $(LP_RELEASED_LEF)"

# The same with the first pin shape moved 0.144 um east must fail
check-abstract-lp-bad: $(LP_TILE_LEF)
	@mkdir -p $(LP_TOP)/bad
	awk '!moved && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; moved = 1 } { print }' $< > $(LP_TOP)/bad/dem_tile.lef
	@! cmp -s $< $(LP_TOP)/bad/dem_tile.lef || { echo "the pin edit changed nothing"; exit 1; }
	@if ( $(call lp_same_abstract,$(LP_RELEASED_LEF),$(LP_TOP)/bad/dem_tile.lef) ) > $(LP_TOP)/bad/abstract.log 2>&1; then \
	    echo "the abstract check passed a moved pin"; exit 1; fi
	@grep -q 'differs from the released' $(LP_TOP)/bad/abstract.log || { cat $(LP_TOP)/bad/abstract.log; exit 1; }
	@echo "the abstract check caught a moved pin:"; grep -v '^abstract' $(LP_TOP)/bad/abstract.log | sed 's/^/    /'

# The ECO'd top's database, DEF and netlist, taken over only while the abstracts are equal
$(LP_TOP)/final.odb $(LP_TOP)/final.def $(LP_TOP)/final.v: $(LP_TOP)/final.%: $(LP_MUTE)/final.% $(LP_TOP)/abstract.same
	cp $< $@
	@cmp $< $@ && echo "$@: the same file as $<"

# GDS with the recovered tiles merged in
gds-top-lp: $(LP_TOP)/final.gds

$(LP_TOP)/final.gds: $(LP_TOP)/final.def $(LP_TILE_LEF) $(TILE)/final.gds scripts/gds_merge.py
	python3 scripts/gds_merge.py $(LP_TOP)/final.def $(LP_TOP)/final.part.gds \
	    --macro $(LP_TILE_LEF) $(TILE)/final.gds > $(LP_TOP)/gds.log 2>&1 || { tail -20 $(LP_TOP)/gds.log; exit 1; }
	mv $(LP_TOP)/final.part.gds $@
	grep '^gds_merge' $(LP_TOP)/gds.log

# Everything the top's sign-off reads
top-lp: $(addprefix $(LP_TOP)/final.,odb def v gds) $(LP_MUTE)/synth.v $(LP_TILE_VIEWS) $(TILE)/final.gds

# Sign-off of both levels. The frozen check starts from the DEF that the ECO'd top's own sign-off
# run wrote.
LP_SIGNOFF_VARS = -D tile=$(TILE) -D top=$(LP_TOP) -D mute=$(LP_MUTE)
LP_FROZEN_START := build/signoff/dem_top_mute/layout/final.def

signoff-lp: signoff-tile-lp signoff-top-lp lp-own-checks

signoff-tile-lp: tile
	signoff run signoff/dem_tile_lp.toml -D tile=$(TILE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-lp: signoff-tile-lp top-lp $(LP_FROZEN_START) $(ECO_SOURCES)/rtl/patched $(ECO_SOURCES)/tb/patched
	signoff run signoff/dem_top_lp.toml $(LP_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks. Flat timing and the IR maps read the sign-off runs of dem_tile_lp and dem_top_lp,
# which SIGNOFF_TILE_RUN and SIGNOFF_TOP_RUN name for this grade.
LP_TILE_CHECKS := check-floorplan check-floorplan-bad check-pins check-pins-bad equiv-final-tile equiv-final-bad \
    scan-shift-tile scan-shift-tile-bad
LP_TOP_CHECKS := check-abstract-lp check-abstract-lp-bad check-slvt-lp equiv-final-lp equiv-final-lp-bad lp-mute-checks views-lp \
    check-gaps-lp
LP_RUN_CHECKS := flat-timing flat-timing-bad ir-maps ir-maps-bad

lp-own-checks: signoff-top-lp
	$(MAKE) $(LP_TILE_CHECKS) $(LP_TOP_CHECKS) $(LP_RUN_CHECKS) PINS_DEF=$(TILE)/final.def

# The checks that need no sign-off run
lp-tile-checks:
	$(MAKE) $(LP_TILE_CHECKS) PINS_DEF=$(TILE)/final.def
lp-top-checks: $(LP_TOP_CHECKS)

# Metal gaps of the recovered tile and its top, across the whole layouts (scripts/metal_gaps.mk)
check-gaps-lp: $(TILE)/final.gds $(LP_TOP)/final.gds
	$(call metal_gaps,tile,$(TILE)/final.gds,dem_tile,$(GAPS_TILE_LAYERS))
	$(call metal_gaps,top_lp,$(LP_TOP)/final.gds,dem_top,$(GAPS_TOP_LAYERS))

# SLVT share of the recovered tile, the top's own cells and the design
check-slvt-lp: $(LP_TOP)/final.def
	$(MAKE) check-slvt check-slvt-bad SLVT_TOP=$(LP_TOP)/final.def

# Equivalence with the patched RTL. The netlist is the ECO'd top's, whose final proof
# (equiv-final-mute) cut the tiles at their pins, so that proof applies: the check finds this
# netlist's sum among the proof's inputs, all of them unchanged since, and reads its verdict again.
LP_PROOF := $(LP_MUTE)/equiv_final

define lp_proved
sum=$$(sha256sum < $(1) | cut -d ' ' -f 1); \
grep -qx "$$sum  $(LP_MUTE)/final.v" $(LP_MUTE)/equiv_final.stamp \
    || { echo "equiv final dem_top_lp: $(1) is not the netlist that equiv-final-mute proved"; exit 1; }; \
grep -v '^settings:' $(LP_MUTE)/equiv_final.stamp | sha256sum --check --quiet \
    || { echo "equiv final dem_top_lp: an input of $(LP_PROOF) has changed since it ran"; exit 1; }; \
test $(LP_MUTE)/equiv_final.pass -nt $(LP_MUTE)/equiv_final.stamp \
    || { echo "equiv final dem_top_lp: $(LP_PROOF) is older than its inputs"; exit 1; }; \
echo "equiv final dem_top_lp: $(1) is $(LP_MUTE)/final.v, proved in $(LP_PROOF)"; \
$(EQUIV_VERDICT) $(LP_PROOF) --design dem_top
endef

equiv-final-lp: $(LP_TOP)/equiv_final.pass

$(LP_TOP)/equiv_final.pass: $(LP_TOP)/final.v $(LP_MUTE)/equiv_final.pass $(LP_MUTE)/equiv_final.stamp tools/equiv_verdict.py
	( $(call lp_proved,$<) ) | tee $@

# The same with one AND2 of the netlist made an OR2 must fail
equiv-final-lp-bad: $(LP_TOP)/final.v
	@mkdir -p $(LP_TOP)/bad
	sed -e '0,/ AND2x2_ASAP7_75t_/s// OR2x2_ASAP7_75t_/' $< > $(LP_TOP)/bad/final.v
	@! cmp -s $< $(LP_TOP)/bad/final.v || { echo "the gate edit changed nothing"; exit 1; }
	@if ( $(call lp_proved,$(LP_TOP)/bad/final.v) ) > $(LP_TOP)/bad/equiv.log 2>&1; then \
	    cat $(LP_TOP)/bad/equiv.log; echo "the proof was taken for a changed netlist"; exit 1; fi
	@grep -q 'is not the netlist' $(LP_TOP)/bad/equiv.log || { cat $(LP_TOP)/bad/equiv.log; exit 1; }
	@echo "the equivalence check caught a changed gate:"; sed 's/^/    /' $(LP_TOP)/bad/equiv.log

# Netlist checks of the ECO'd top with channels muted, on this top's copy of the netlist with the
# recovered tile netlists inside. The chain lengths are set beside the released top's and the
# ECO's log.
LP_MUTE_SETTINGS = MUTE_CHECKS=$(LP_TOP)/checks MUTE_NETLIST=$(LP_TOP)/final.v \
    MUTE_SCAN_RELEASED=$(RELEASE_BUILD)/scantop/shift/plusargs MUTE_ECO_LOG=$(LP_MUTE)/eco.log

lp-mute-checks: $(LP_TOP)/final.v
	$(MAKE) mute-checks mute-checks-bad $(LP_MUTE_SETTINGS)

# Hand-off views of both levels beside the released ones, each read back, the top's against the
# recovered tile's views
LP_VIEW_TILE := $(RELEASE_BUILD)/views/dem_tile_lp
LP_VIEW_TOP := $(RELEASE_BUILD)/views/dem_top_lp
LP_VIEW_TOP_FILES := $(call view_files,dem_top,$(LP_VIEW_TOP))
LP_TOP_ENV = FLOW_BUILD=$(LP_TOP) TILE_LEF=$(LP_TILE_LEF) TILE_VIEWS=$(TILE)

views-lp:
	$(MAKE) views-tile-handoff $(VIEW_WORK)/dem_top_lp.loaded VIEW_TILE=$(LP_VIEW_TILE)

# The top's sessions take none of the recovered tile's hooks, which price power on the tile's
# port trace and stop where there is none
$(LP_VIEW_TOP_FILES): PNR_HOOKS = tools/hooks/release

$(LP_VIEW_TOP)/dem_top.gds: $(LP_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LP_VIEW_TOP)/dem_top.v: $(LP_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(LP_VIEW_TOP)/dem_top.upf: upf/dem_top.upf
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_WORK)/dem_top_lp_abstract.stamp: FORCE $(LP_TOP)/final.odb $(TOP_SETUP) flow/dem_top/abstract.tcl scripts/lef_overhang.py
	$(content_stamp)

$(LP_VIEW_TOP)/dem_top.lef: $(VIEW_WORK)/dem_top_lp_abstract.stamp $(LP_TOP)/final.gds
	$(call view_run,flow/dem_top/abstract.tcl,$(LP_TOP_ENV) VIEW_DIR=$(LP_VIEW_TOP),dem_top_lp_abstract)
	grep -h '^abstract\|^notch' $(VIEW_WORK)/dem_top_lp_abstract.log
	$(PYTHON_LAYOUT) scripts/lef_overhang.py $@ $(LP_TOP)/final.gds --cell dem_top

$(VIEW_WORK)/dem_top_lp_sdc.stamp: FORCE $(LP_TOP)/final.odb $(TOP_SETUP) flow/dem_top/sdc.tcl
	$(content_stamp)

$(LP_VIEW_TOP)/dem_top_%.sdc: $(VIEW_WORK)/dem_top_lp_sdc.stamp
	$(call view_run,flow/dem_top/sdc.tcl,$(LP_TOP_ENV) FLOW_MODE=$* VIEW_DIR=$(LP_VIEW_TOP),dem_top_lp_sdc_$*)
	test -s $@

$(VIEW_WORK)/dem_top_lp_views.stamp: FORCE $(LP_TOP)/final.odb $(FLOW_LIB) flow/dem_top/views.tcl \
        $(LP_VIEW_TOP)/dem_top_func.sdc $(LP_TILE_LEF) $(LP_TILE_VIEWS)
	$(content_stamp)

$(LP_VIEW_TOP)/dem_top_%.lib $(LP_VIEW_TOP)/dem_top_%.spef: $(VIEW_WORK)/dem_top_lp_views.stamp
	$(call view_run,flow/dem_top/views.tcl,$(LP_TOP_ENV) FLOW_CORNERS=$(shell echo $* | tr A-Z a-z) \
	    VIEW_DIR=$(LP_VIEW_TOP) VIEW_SDC=$(LP_VIEW_TOP)/dem_top_func.sdc,dem_top_lp_views_$*)
	test -s $(LP_VIEW_TOP)/dem_top_$*.lib && test -s $(LP_VIEW_TOP)/dem_top_$*.spef

$(VIEW_WORK)/dem_top_lp.loaded: $(LP_VIEW_TOP_FILES) $(VIEW_WORK)/dem_tile.loaded scripts/view_load.tcl scripts/view_gds.py
	$(call view_check,dem_top,$(LP_VIEW_TOP),$@)

else

$(LP_TARGETS):
	@echo "$@ is a target of the power-recovered grade, in a build folder apart from $(RELEASE_BUILD): make GRADE=lp BUILD=build/lp $@"
	@exit 1

endif
