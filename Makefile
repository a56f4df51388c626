# Kumamoto-DEM build. Tool commands live in tools/tools.mk; stages rerun only when the content
# of their inputs changes.

# Speed grade: none for the 850 MHz release, g1000 for the 1 GHz grade, which builds in a folder of
# its own from its own design descriptions and constraints and the same flow scripts
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
BUILD ?= build/$(GRADE)
endif

# The grade's flow settings, which every stage script reads through its setup
FLOW_GRADE := flow/grade$(GRADE_SUFFIX).tcl
export FLOW_GRADE

# The power-recovered 850 MHz tile (GRADE=lp) keeps the released design descriptions and
# constraints; only its flow settings and build folder are its own
DESIGN_SUFFIX := $(if $(filter lp,$(GRADE)),,$(GRADE_SUFFIX))

# It takes the released tile's pins, which the floorplan fixes, from the released floorplan DEF
RELEASE_BUILD ?= build
TILE_PIN_DEF := $(if $(filter lp,$(GRADE)),$(RELEASE_BUILD)/dem_tile/floorplan.def)

# It also takes RVT flops where slack allows, so every timing session of its build loads them
FLOW_REGISTER_VTS := $(if $(filter lp,$(GRADE)),LVT RVT,LVT)
export FLOW_REGISTER_VTS

include tools/tools.mk
include scripts/own_checks.mk
include scripts/notch.mk
include tests/mutants/mutants.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-tile
.PHONY: FORCE synth-tile synth-top floorplan-tile place-global-tile place-tile abstract-tile \
        picture-tile cts-tile route-tile eco-tile gds-tile views-tile tile scan-shift-tile scan-shift-tile-bad ci-flow equiv-tile

TILE := $(BUILD)/dem_tile
TOP := $(BUILD)/dem_top
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_DESIGN := designs/dem_tile$(DESIGN_SUFFIX).json
TOP_DESIGN := designs/dem_top$(DESIGN_SUFFIX).json
TILE_CONSTRAINTS := constraints/dem_tile$(DESIGN_SUFFIX)
TOP_CONSTRAINTS := constraints/dem_top$(DESIGN_SUFFIX)
# The grade's sample clock, for the benches and checks that take it as a figure
SCLK_PERIOD_NS := $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "sclk"][0])' $(TOP_DESIGN))
SCLK_PERIOD_PS := $(shell python3 -c 'import sys; print(round(1000 * float(sys.argv[1])))' $(SCLK_PERIOD_NS))
TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL := $(if $(wildcard $(TOP_DESIGN)),$(call design_files,$(TOP_DESIGN)))
# Macros that the grade's design description sets for the RTL (the sequencer's counts), passed to
# synthesis, equivalence and the own simulations
RTL_DEFINES := $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(TOP_DESIGN)))

# Content stamp: the list of input sums and any settings of the target (STAMP_SETTINGS),
# rewritten only when one of them changes
define content_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
$(if $(STAMP_SETTINGS),@echo 'settings: $(STAMP_SETTINGS)' >> $@.new)
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call tile_stage,script) runs flow/dem_tile/SCRIPT.tcl and stops on a failed step or a
# constraint that named nothing
define tile_stage
FLOW_BUILD=$(TILE) $(if $(TILE_PIN_DEF),FLOW_PIN_DEF=$(TILE_PIN_DEF)) $(call FLOW_RUN,flow/dem_tile/$(1).tcl) > $(TILE)/$(1).log 2>&1 || { tail -20 $(TILE)/$(1).log; exit 1; }
$(PNR_LOG_CHECK) $(TILE)/$(1).log
grep -h "^[a-z_]*: worst\|^outline\|^scan\|^stage" $(TILE)/$(1).log || true
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)
TILE_SDC := $(TILE_CONSTRAINTS)/flow.sdc $(TILE_CONSTRAINTS)/ports.sdc
TILE_SETUP := flow/dem_tile/setup.tcl $(FLOW_LIB) $(TILE_SDC) $(PNR_HOOK_FILES) $(PNR_HOOK_INPUTS) $(FLOW_GRADE)

# Synthesis
synth-tile: $(TILE)/synth.v

$(TILE)/synth.stamp $(TOP)/synth.stamp: STAMP_SETTINGS = $(SYNTH_GRADE) $(RTL_DEFINES)
$(TILE)/synth.stamp: FORCE $(TILE_RTL) $(TILE_DESIGN) $(SYNTH_INPUTS) $(SYNTH_GRADE_INPUTS) $(TILE_SDC)
	$(content_stamp)

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(SYNTH) dem_tile $(TILE) $(TILE_CONSTRAINTS)/flow.sdc "" $(TILE_RTL) > $(TILE)/synth.log 2>&1 || { tail -20 $(TILE)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(TILE)/synth.log
	grep '^cells' $(TILE)/synth.log

synth-top: $(TOP)/synth.v

TOP_SDC := $(TOP_CONSTRAINTS)/flow.sdc $(TOP_CONSTRAINTS)/clocks.sdc $(TOP_CONSTRAINTS)/ports.sdc

$(TOP)/synth.stamp: FORCE $(TOP_RTL) $(TOP_DESIGN) $(SYNTH_INPUTS) $(TOP_SDC)
	$(content_stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(SYNTH) dem_top $(TOP) $(TOP_CONSTRAINTS)/flow.sdc dem_tile $(TOP_RTL) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(TOP)/synth.log
	grep '^cells' $(TOP)/synth.log

# Tile floorplan, global placement with scan chains, detailed placement
floorplan-tile: $(TILE)/floorplan.odb
place-global-tile: $(TILE)/place_global.odb
place-tile: $(TILE)/placed.odb $(TILE)/placed.png

$(TILE)/floorplan.stamp: FORCE $(TILE)/synth.v $(TILE_SETUP) $(addprefix flow/dem_tile/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl) $(TILE_PIN_DEF)
	$(content_stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call tile_stage,floorplan)

$(TILE)/place_global.stamp: FORCE $(TILE)/floorplan.odb $(TILE_SETUP) $(addprefix flow/dem_tile/,place_global.tcl anchors.tcl scan_stitch.tcl)
	$(content_stamp)

$(TILE)/place_global.odb: $(TILE)/place_global.stamp
	$(call tile_stage,place_global)

$(TILE)/placed.stamp: FORCE $(TILE)/place_global.odb $(TILE_SETUP) flow/dem_tile/place.tcl flow/dem_tile/stage_paths.tcl
	$(content_stamp)

$(TILE)/placed.odb: $(TILE)/placed.stamp
	$(call tile_stage,place)

# Clock tree, routing and the timing ECO on the routed tile, which gives the final tile
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/routed.odb
eco-tile: $(TILE)/final.odb

$(TILE)/cts.stamp: FORCE $(TILE)/placed.odb $(TILE_SETUP) flow/dem_tile/clock.tcl flow/dem_tile/stage_paths.tcl
	$(content_stamp)

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call tile_stage,clock)

$(TILE)/routed.stamp: FORCE $(TILE)/cts.odb $(TILE_SETUP) flow/dem_tile/route.tcl
	$(content_stamp)

$(TILE)/routed.odb: $(TILE)/routed.stamp
	$(call tile_stage,route)

$(TILE)/final.stamp: FORCE $(TILE)/routed.odb $(TILE_SETUP) flow/dem_tile/eco.tcl flow/dem_tile/stage_paths.tcl
	$(content_stamp)

$(TILE)/final.odb: $(TILE)/final.stamp
	$(call tile_stage,eco)

# GDS of the final tile, with the kit's cells merged in
gds-tile: $(TILE)/final.gds

$(TILE)/final.gds: $(TILE)/final.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py $(TILE)/final.def $(TILE)/final.part.gds > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }
	mv $(TILE)/final.part.gds $@
	grep '^gds_merge' $(TILE)/gds.log

# Hand-off views for the top: abstract, Liberty and parasitics of each corner, one corner a
# session, the functional SDC and the final netlist
views-tile: $(foreach corner,SS TT FF,$(TILE)/dem_tile_$(corner).lib) $(TILE)/dem_tile.lef $(TILE)/final.gds

$(TILE)/views.stamp: FORCE $(TILE)/final.odb $(TILE_SETUP) flow/dem_tile/views.tcl $(TILE_CONSTRAINTS)/view.sdc
	$(content_stamp)

$(TILE)/dem_tile_%.lib: $(TILE)/views.stamp
	FLOW_CORNERS=$(shell echo $* | tr A-Z a-z) FLOW_BUILD=$(TILE) $(call FLOW_RUN,flow/dem_tile/views.tcl) > $(TILE)/views_$*.log 2>&1 || { tail -20 $(TILE)/views_$*.log; exit 1; }
	$(PNR_LOG_CHECK) $(TILE)/views_$*.log
	test -s $@ && test -s $(TILE)/dem_tile_$*.spef

# Abstract and constraints of the final tile for the top
abstract-tile: $(TILE)/dem_tile.lef

# The parts of the tile's metal and cuts that lie past its outline are added to the obstructions
# from its GDS, so that the top's router keeps its spacing to them.
$(TILE)/abstract.stamp: FORCE $(TILE)/final.odb $(TILE_SETUP) flow/dem_tile/abstract.tcl $(TILE_CONSTRAINTS)/func.sdc \
        scripts/lef_overhang.py
	$(content_stamp)

$(TILE)/dem_tile.lef: $(TILE)/abstract.stamp $(TILE)/final.gds
	$(call tile_stage,abstract)
	test -s $(TILE)/dem_tile.sdc
	$(PYTHON_LAYOUT) scripts/lef_overhang.py $@ $(TILE)/final.gds --cell dem_tile

# Pictures of the placed and the final tile
picture-tile: $(TILE)/placed.png $(TILE)/final.png

$(TILE)/placed.png: $(TILE)/placed.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TILE)/placed.def PICTURE_PNG=$@ $(LAYOUT_VIEW) flow/lib/picture.tcl > $(TILE)/picture.log 2>&1 || { tail -20 $(TILE)/picture.log; exit 1; }
	test -s $@

$(TILE)/final.png: $(TILE)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(LAYOUT_VIEW) flow/lib/picture.tcl > $(TILE)/picture_final.log 2>&1 || { tail -20 $(TILE)/picture_final.log; exit 1; }
	convert $@ -colors 64 PNG8:$@
	test $$(stat -c %s $@) -lt 300000

# The whole tile: GDS, views and picture
tile: views-tile $(TILE)/final.png

# Equivalence of the globally placed, scan-stitched tile with its RTL
EQUIV_TILE = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/dem_tile/equiv

equiv-tile: $(TILE)/equiv.pass

$(TILE)/equiv.stamp: FORCE $(TILE)/place_global.odb $(TILE)/synth.v $(TILE_RTL) $(EQUIV_JOB) tools/drop_outputs.py
	$(content_stamp)

$(TILE)/equiv.pass: $(TILE)/equiv.stamp
	$(call EQUIV_RUN,dem_tile,$(abspath $(TILE_RTL)),$(TILE)/place_global.v,$(TILE)/stages,$(EQUIV_TILE),sclk)
	cp $(EQUIV_TILE)/equiv.log $@

# Scan shift through both chains of the final netlist, and the same with one link cut,
# which must fail
scan-shift-tile: $(TILE)/final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_icg.v
	python3 scripts/scan_shift.py $(TILE)/final.v --work $(TILE)/scan_shift --jobs $(PNR_THREADS)

scan-shift-tile-bad: $(TILE)/final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_icg.v
	@if python3 scripts/scan_shift.py $(TILE)/final.v --work $(TILE)/scan_shift_cut --cut --jobs $(PNR_THREADS) \
	    > $(TILE)/scan_shift_cut.log 2>&1; then cat $(TILE)/scan_shift_cut.log; echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q 'SCAN SHIFT FAIL' $(TILE)/scan_shift_cut.log
	@echo "scan shift caught a cut chain:"; cat $(TILE)/scan_shift_cut.log

include scripts/floorplan.mk

# CI: the tile through global placement and scan stitching, proved equal to its RTL, and held to
# its floorplan
ci-flow: $(TILE)/place_global.odb $(TILE)/equiv.pass check-floorplan-place

# The top's floorplan and placement
-include flow/dem_top/dem_top.mk

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Pictures committed for the README (doc/images), redrawn from the build
.PHONY: readme-pictures
readme-pictures: $(BUILD)/dem_top/placed.def $(BUILD)/dem_tile/final.png
	$(LAYOUT_VIEW) scripts/readme_picture.tcl
	cp $(BUILD)/dem_tile/final.png doc/images/dem_tile_routed.png

# Whole sign-off and flat timing
include scripts/signoff.mk
include scripts/power_off.mk
include scripts/equiv.mk

# Scan shift through the top chains
-include scripts/scan_top.mk
include scripts/views.mk
include scripts/mute.mk
include scripts/mute_checks.mk
include scripts/power.mk
include scripts/lp.mk
include scripts/lp_top.mk
include scripts/metal_gaps.mk
