# dem_top layout stages, early IR drop and power intent

# The Makefile includes this file ahead of its own definitions, so every name that a target or
# prerequisite uses is set here.
TOP_BUILD := $(BUILD)/dem_top
TOP_TILE_LEF := $(BUILD)/dem_tile/dem_tile.lef
# The tile's views are named, not found, so that a clean build orders the top after them and a
# later make sees the same stamp inputs
TOP_TILE_VIEWS := $(BUILD)/dem_tile/dem_tile_SS.lib $(BUILD)/dem_tile/dem_tile_FF.lib
TOP_ENV = FLOW_BUILD=$(TOP_BUILD) TILE_LEF=$(TOP_TILE_LEF) TILE_VIEWS=$(BUILD)/dem_tile
TOP_SETUP := flow/dem_top/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard tools/hooks/*.tcl) \
    $(wildcard $(TOP_CONSTRAINTS)/*.sdc) $(TOP_TILE_LEF) $(TOP_TILE_VIEWS) $(FLOW_GRADE)

# Power at the peak workload for the early IR run, in mW: each tile, as sign-off's power check
# measured it on the routed tile at TT, and the top's own cells, as planned
TOP_IR_TILE_MW ?= 13.8
TOP_IR_TOP_MW ?= 2

.PHONY: floorplan-top place-top cts-top route-top eco-top gds-top ir-top picture-top upf-top top

# $(call top_stage,script,log) runs one Tcl file of the top's flow and stops on a failed step or a
# constraint that named nothing
define top_stage
$(TOP_ENV) $(call FLOW_RUN,$(1)) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/$(2).log; exit 1; }
$(PNR_LOG_CHECK) $(TOP_BUILD)/$(2).log
grep -h "^outline\|^scan\|^region\|^placed:\|^cts\|^clock \|^global_route:\|^routed:\|^ir " $(TOP_BUILD)/$(2).log || true
endef

floorplan-top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.stamp: FORCE $(TOP_BUILD)/synth.v $(TOP_SETUP) \
        $(addprefix flow/dem_top/,floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
	$(content_stamp)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,flow/dem_top/floorplan.tcl,floorplan)

place-top: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.stamp: FORCE $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) \
        $(addprefix flow/dem_top/,place.tcl scan_stitch.tcl)
	$(content_stamp)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.stamp
	$(call top_stage,flow/dem_top/place.tcl,place)

cts-top: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts_tree.stamp: FORCE $(TOP_BUILD)/placed.odb $(TOP_SETUP) flow/dem_top/clock_tree.tcl
	$(content_stamp)

$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/cts_tree.stamp
	$(call top_stage,flow/dem_top/clock_tree.tcl,clock_tree)

$(TOP_BUILD)/cts.stamp: FORCE $(TOP_BUILD)/cts_tree.odb $(TOP_SETUP) flow/dem_top/clock.tcl
	$(content_stamp)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,flow/dem_top/clock.tcl,clock)

route-top: $(TOP_BUILD)/routed.odb

$(TOP_BUILD)/routed.stamp: FORCE $(TOP_BUILD)/cts.odb $(TOP_SETUP) flow/dem_top/route.tcl
	$(content_stamp)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.stamp
	$(call top_stage,flow/dem_top/route.tcl,route)

# Timing ECO on extracted wires, which gives the final top
eco-top: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.stamp: FORCE $(TOP_BUILD)/routed.odb $(TOP_SETUP) flow/dem_top/eco.tcl
	$(content_stamp)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call top_stage,flow/dem_top/eco.tcl,eco)

# GDS of the final top, with the kit's cells and the tiles' own GDS merged in
TOP_TILE_GDS := $(BUILD)/dem_tile/final.gds

gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_TILE_LEF) $(TOP_TILE_GDS) scripts/gds_merge.py
	python3 scripts/gds_merge.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.part.gds \
	    --macro $(TOP_TILE_LEF) $(TOP_TILE_GDS) > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	mv $(TOP_BUILD)/final.part.gds $@
	grep '^gds_merge' $(TOP_BUILD)/gds.log

# Everything the top's sign-off reads: the netlist, the final layout and GDS, the tile's views
top: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_TILE_GDS) \
        $(foreach corner,SS TT FF,$(BUILD)/dem_tile/dem_tile_$(corner).lib)

# Early IR drop: the bumps feed each rail, and ir_report.py fails a rail over the top's share. The
# same feed points go to sign-off as the top's power sources.
TOP_SOURCES ?= signoff/dem_top.sources.toml

ir-top: $(TOP_BUILD)/ir/summary.md

$(TOP_BUILD)/ir.stamp: FORCE $(TOP_BUILD)/placed.odb scripts/ir_top.tcl scripts/ir_report.py \
        flow/dem_top/dem_top.mk
	$(content_stamp)

$(TOP_BUILD)/ir/summary.md: $(TOP_BUILD)/ir.stamp
	TILE_POWER_MW=$(TOP_IR_TILE_MW) TOP_POWER_MW=$(TOP_IR_TOP_MW) POWER_SOURCES=$(TOP_SOURCES) \
	    $(call top_stage,scripts/ir_top.tcl,ir)
	python3 scripts/ir_report.py $(TOP_BUILD) --tile-lef $(TOP_TILE_LEF)

# Power intent against the synthesized netlist
upf-top: $(TOP_BUILD)/dem_top.read.upf

$(TOP_BUILD)/dem_top.read.upf: upf/dem_top.upf flow/dem_top/upf.tcl $(TOP_BUILD)/synth.v $(TOP_TILE_LEF)
	$(call top_stage,flow/dem_top/upf.tcl,upf)
	test -s $@

picture-top: $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/dem_top/picture.tcl
	FLOW_BUILD=$(TOP_BUILD) TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_PNG=$@ \
	    $(LAYOUT_VIEW) flow/dem_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	test -s $@

# The routed top, about 900 px wide and small enough for the documents
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/dem_top/picture.tcl
	FLOW_BUILD=$(TOP_BUILD) TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.575 $(LAYOUT_VIEW) flow/dem_top/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1 || { tail -20 $(TOP_BUILD)/picture_final.log; exit 1; }
	test -s $@
