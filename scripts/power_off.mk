# Power intent, clamps, power-off and reset simulations on the final layout netlists

POWER_OFF := $(BUILD)/poweroff
POWER_TOP_NETLIST ?= $(BUILD)/dem_top/final.v
POWER_TILE_NETLIST ?= $(BUILD)/dem_tile/final.v
POWER_TILE_LEF ?= $(BUILD)/dem_tile/dem_tile.lef
POWER_UPF ?= upf/dem_top.upf

# Filter length of the netlists, which the tile models must share
TAPS ?= 10

POWER_KIT_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_LEF_ARGS = $(addprefix --lef ,$(POWER_KIT_LEF) $(POWER_TILE_LEF))
POWER_SIM_CELLS = $(POWER_OFF)/defines.v $(POWER_OFF)/cells.v $(wildcard rtl/sim/*.v)

.PHONY: power-netlist-files check-upf-netlist check-upf-netlist-bad check-clamp-structure \
        check-clamp-structure-bad check-power-off-netlist check-power-off-netlist-bad check-reset-netlist \
        check-reset-netlist-bad check-clamp-netlist check-clamp-netlist-bad power-netlist-checks

power-netlist-checks: check-upf-netlist check-upf-netlist-bad check-clamp-structure check-clamp-structure-bad \
        check-power-off-netlist check-power-off-netlist-bad check-reset-netlist check-reset-netlist-bad

# $(call power_inputs,files) stops when an input is missing or empty
define power_inputs
@for file in $(1); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
endef

# $(call power_bench,name,bench top,files,plusargs) runs one four-state bench into
# $(POWER_OFF)/NAME.log and fails unless the log ends with BENCH PASS. An error or a time-out of the
# simulator appends its exit status, so such a run fails as well.
define power_bench
timeout 300 $(call SIM_FOUR_STATE,$(2),$(3),$(POWER_OFF)/cache,$(4) +period_ns=$(SCLK_PERIOD_NS)) > $(POWER_OFF)/$(1).log 2>&1 || echo "exit status $$?" >> $(POWER_OFF)/$(1).log
@grep -E '^(ERROR|netlist with|after one|clocks stopped|.*tiles on|.*: DAC pins|.*: rail off|.*errors|.*left out)' $(POWER_OFF)/$(1).log | head -30 || true
@test "$$(tail -n 1 $(POWER_OFF)/$(1).log)" = "BENCH PASS" || { tail -n 5 $(POWER_OFF)/$(1).log; echo "$(1): failed"; exit 1; }
@echo "$(1): BENCH PASS"
endef

# $(call power_bad,name,bench top,files,plusargs,expected line) runs a bench on a bad netlist and
# fails unless it ends with BENCH FAIL for the expected reason
define power_bad
timeout 300 $(call SIM_FOUR_STATE,$(2),$(3),$(POWER_OFF)/cache,$(4) +period_ns=$(SCLK_PERIOD_NS)) > $(POWER_OFF)/$(1).log 2>&1 || echo "exit status $$?" >> $(POWER_OFF)/$(1).log
@test "$$(tail -n 1 $(POWER_OFF)/$(1).log)" = "BENCH FAIL" || { tail -n 5 $(POWER_OFF)/$(1).log; echo "$(1): the bad netlist was not caught"; exit 1; }
@grep -q -- '$(5)' $(POWER_OFF)/$(1).log || { tail -n 5 $(POWER_OFF)/$(1).log; echo "$(1): failed, but not on '$(5)'"; exit 1; }
@echo "$(1): caught, $$(grep -m 1 -- '$(5)' $(POWER_OFF)/$(1).log)"
endef

# $(call power_fault,input,output,fault) writes a netlist with one fault in it
define power_fault
@mkdir -p $(dir $(2))
python3 scripts/netlist_fault.py $(1) $(2) $(POWER_LEF_ARGS) $(3)
endef

# Power intent on the final top netlist: domains, supplies and the tiles in PD_DEM
check-upf-netlist:
	$(call power_inputs,$(POWER_TOP_NETLIST) $(POWER_TILE_LEF) $(POWER_UPF))
	@mkdir -p $(POWER_OFF)
	TILE_LEF=$(POWER_TILE_LEF) UPF_NETLIST=$(POWER_TOP_NETLIST) UPF_FILE=$(POWER_UPF) UPF_OUT=$(POWER_OFF)/dem_top.netlist.upf \
	    $(PNR) scripts/upf_netlist.tcl > $(POWER_OFF)/upf.log 2>&1 || { grep -E '^upf_netlist|^UPF' $(POWER_OFF)/upf.log; exit 1; }
	@grep -E '^upf_netlist: (supply|domain|[0-9])' $(POWER_OFF)/upf.log
	@echo "upf_netlist: $$(grep -c '^upf_netlist: isolation' $(POWER_OFF)/upf.log) isolation strategies, listed in $(POWER_OFF)/upf.log"
	@grep -x 'UPF NETLIST PASS' $(POWER_OFF)/upf.log

# The same with u_tile5 left out of PD_DEM must fail
check-upf-netlist-bad:
	$(call power_inputs,$(POWER_TOP_NETLIST) $(POWER_TILE_LEF) $(POWER_UPF))
	@mkdir -p $(POWER_OFF)/bad
	sed -e '/create_power_domain PD_DEM/s/ u_tile5//' $(POWER_UPF) > $(POWER_OFF)/bad/tile5_on.upf
	@! cmp -s $(POWER_UPF) $(POWER_OFF)/bad/tile5_on.upf || { echo "the UPF edit matched nothing"; exit 1; }
	@if TILE_LEF=$(POWER_TILE_LEF) UPF_NETLIST=$(POWER_TOP_NETLIST) UPF_FILE=$(POWER_OFF)/bad/tile5_on.upf \
	    UPF_OUT=$(POWER_OFF)/bad/tile5_on.read.upf $(PNR) scripts/upf_netlist.tcl > $(POWER_OFF)/upf_bad.log 2>&1; then \
	    grep '^upf_netlist' $(POWER_OFF)/upf_bad.log; echo "the UPF check passed u_tile5 on VDD"; exit 1; fi
	@grep -q 'u_tile5 is not in PD_DEM' $(POWER_OFF)/upf_bad.log || { tail -5 $(POWER_OFF)/upf_bad.log; echo "the UPF check failed for another reason"; exit 1; }
	@echo "the UPF check caught u_tile5 outside PD_DEM:"; grep 'u_tile5 is not' $(POWER_OFF)/upf_bad.log

# Every tile output reaches the top through a clamp on its enable
check-clamp-structure:
	$(call power_inputs,$(POWER_TOP_NETLIST) $(POWER_TILE_LEF) $(POWER_KIT_LEF))
	python3 scripts/clamp_structure.py $(POWER_TOP_NETLIST) $(POWER_LEF_ARGS)

# Both faults must fail: one clamp made a buffer, and one clamp's enable tied open
check-clamp-structure-bad:
	$(call power_inputs,$(POWER_TOP_NETLIST) $(POWER_TILE_LEF) $(POWER_KIT_LEF))
	$(call power_fault,$(POWER_TOP_NETLIST),$(POWER_OFF)/bad/clamp_bypassed.v,--bypass-clamp 'u_tile3/lsb[5]')
	$(call power_fault,$(POWER_TOP_NETLIST),$(POWER_OFF)/bad/clamp_open.v,--open-clamp 'u_tile6/element_en[9]')
	@for fault in clamp_bypassed clamp_open; do \
	    log=$(POWER_OFF)/bad/$$fault.log; \
	    if python3 scripts/clamp_structure.py $(POWER_OFF)/bad/$$fault.v $(POWER_LEF_ARGS) > $$log 2>&1; then \
	        cat $$log; echo "the clamp check passed $$fault.v"; exit 1; fi; \
	    grep -q 'unclamped' $$log || { cat $$log; echo "the clamp check failed $$fault.v for another reason"; exit 1; }; \
	    echo "the clamp check caught $$fault.v:"; grep -E 'unclamped|FAIL' $$log; \
	done

# Files of the simulations: cell models, the netlists without physical cells, the tile netlist
# renamed for its rail wrapper, probes of the top's flops and clamps, and the filter length
power-netlist-files:
	$(call power_inputs,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TILE_LEF) $(POWER_KIT_LEF))
	@mkdir -p $(POWER_OFF)
	@python3 scripts/netlist_sim.py cells $(POWER_OFF)/cells.v $(addprefix --liberty ,$(SS_LIBS)) \
	    --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_TILE_NETLIST)
	python3 scripts/netlist_sim.py strip $(POWER_TOP_NETLIST) $(POWER_OFF)/top.v
	python3 scripts/netlist_sim.py strip $(POWER_TILE_NETLIST) $(POWER_OFF)/tile.v
	python3 scripts/netlist_sim.py strip $(POWER_TILE_NETLIST) $(POWER_OFF)/tile_layout.v --rename dem_tile_layout
	python3 scripts/netlist_sim.py probes $(POWER_TOP_NETLIST) $(POWER_OFF)/probes.sv $(POWER_LEF_ARGS)
	printf '`define DEM_TAPS %s\n`define DEM_NETLIST\n' $(TAPS) > $(POWER_OFF)/defines.v

POWER_OFF_FILES = $(POWER_SIM_CELLS) $(POWER_OFF)/tile_layout.v tb/dem_tile_switched.v $(POWER_OFF)/probes.sv \
    model/dem_tile_model.sv tb/dem_top_pmic.sv tb/dem_top_poweroff_tb.sv

# Power-off simulation of the top netlist with VDD_DEM switched under its tiles
check-power-off-netlist: power-netlist-files
	$(call power_bench,power_off_func,dem_top_poweroff_tb,$(POWER_OFF_FILES) $(POWER_OFF)/top.v,+test=func)
	$(call power_bench,power_off_test_mode,dem_top_poweroff_tb,$(POWER_OFF_FILES) $(POWER_OFF)/top.v,+test=test_mode)

# With the enable of one LSB clamp tied open the unpowered tile must show at the DAC pins
check-power-off-netlist-bad: power-netlist-files
	$(call power_fault,$(POWER_OFF)/top.v,$(POWER_OFF)/bad/top_clamp_open.v,--open-clamp 'u_tile3/lsb[5]')
	$(call power_bad,power_off_clamp_open,dem_top_poweroff_tb,$(POWER_OFF_FILES) $(POWER_OFF)/bad/top_clamp_open.v,+test=func,dac_lsb_ch3 unknown)

# Four-state reset of the tile netlist alone and of the top netlist with the tile netlists inside
RESET_TILE_FILES = $(POWER_SIM_CELLS) model/dem_tile_model.sv tb/dem_tile_reset_tb.sv
RESET_TOP_FILES = $(POWER_SIM_CELLS) $(POWER_OFF)/tile.v $(POWER_OFF)/probes.sv tb/dem_top_xprop_tb.sv

check-reset-netlist: power-netlist-files
	$(call power_bench,reset_tile,dem_tile_reset_tb,$(RESET_TILE_FILES) $(POWER_OFF)/tile.v,)
	$(call power_bench,reset_top,dem_top_xprop_tb,$(RESET_TOP_FILES) $(POWER_OFF)/top.v,)

# Bad netlists: the reset taken off the tile flop behind element_en[0], and the top's sclk reset
# synchronizer given a second stage without its asynchronous reset
check-reset-netlist-bad: power-netlist-files
	$(call power_fault,$(POWER_OFF)/tile.v,$(POWER_OFF)/bad/tile_no_reset.v,--release-reset 'element_en[0]')
	$(call power_bad,reset_tile_no_reset,dem_tile_reset_tb,$(RESET_TILE_FILES) $(POWER_OFF)/bad/tile_no_reset.v,,after the reset edge)
	$(call power_fault,$(POWER_OFF)/top.v,$(POWER_OFF)/bad/top_sync_no_reset.v,--swap-cell 'u_sclk_reset_sync.u_stage2=DFFHQNx1_ASAP7_75t_L')
	$(call power_bad,reset_top_sync_no_reset,dem_top_xprop_tb,$(RESET_TOP_FILES) $(POWER_OFF)/bad/top_sync_no_reset.v,,pmic_dem_en is)

# The clamp bench on the final netlists: tiles unpowered (the dark tile model in place of the tile
# netlist), then the closing time with the tile netlists running. Its shift run stays on the RTL,
# because the layout makes the DAC registers scan flops, so their pins carry chain data in shift.
CLAMP_NETLIST_FILES = $(POWER_SIM_CELLS) tb/dem_top_clamp_tb.sv $(POWER_OFF)/top.v

check-clamp-netlist: power-netlist-files
	$(call power_bench,clamp_func,dem_top_clamp_tb,$(CLAMP_NETLIST_FILES) tb/dem_tile_dark.v,+test=func)
	$(call power_bench,clamp_close,dem_top_clamp_tb,$(CLAMP_NETLIST_FILES) $(POWER_OFF)/tile.v,+test=close)

# With the enable of one LSB clamp tied open the unpowered channel must show at its DAC pins
check-clamp-netlist-bad: power-netlist-files
	$(call power_fault,$(POWER_OFF)/top.v,$(POWER_OFF)/bad/top_clamp_open.v,--open-clamp 'u_tile3/lsb[5]')
	$(call power_bad,clamp_func_clamp_open,dem_top_clamp_tb,$(POWER_SIM_CELLS) tb/dem_top_clamp_tb.sv $(POWER_OFF)/bad/top_clamp_open.v tb/dem_tile_dark.v,+test=func,DAC pins of channel 3)
