# The project's own checks, included from the Makefile after tools/tools.mk.

.PHONY: check-slvt check-slvt-bad check-xprop check-clamps check-own-bad

OWN := $(BUILD)/ownchecks
OWN_TOP_RTL = $(TOP_RTL)
OWN_CELL_MODELS := $(wildcard rtl/sim/*.v)
OWN_UNPOWERED_RTL = $(filter-out rtl/dem_tile.v,$(OWN_TOP_RTL)) tb/dem_tile_dark.v

# $(call own_bench,name,bench top,files,plusargs) runs one bench into $(OWN)/NAME.log and fails
# unless the log ends with BENCH PASS. A simulator that stops with an error appends its exit
# status to the log, so such a run fails as well.
define own_bench
@mkdir -p $(OWN)
timeout 120 $(call SIM_FOUR_STATE,$(2),$(3),$(OWN)/cache,$(4) +period_ns=$(SCLK_PERIOD_NS)) > $(OWN)/$(1).log 2>&1 || echo "exit status $$?" >> $(OWN)/$(1).log
@grep -E '^(FIGURE|ERROR)|unknown|clamp' $(OWN)/$(1).log | head -30 || true
@test "$$(tail -n 1 $(OWN)/$(1).log)" = "BENCH PASS" || { tail -n 5 $(OWN)/$(1).log; echo "$(1): failed"; exit 1; }
@echo "$(1): BENCH PASS"
endef

# $(call own_bad,name,bench top,files,plusargs,expected line) runs a bench on a bad input and
# fails unless it ends with BENCH FAIL for the expected reason
define own_bad
@mkdir -p $(OWN)
timeout 120 $(call SIM_FOUR_STATE,$(2),$(3),$(OWN)/cache,$(4) +period_ns=$(SCLK_PERIOD_NS)) > $(OWN)/$(1).log 2>&1 || echo "exit status $$?" >> $(OWN)/$(1).log
@test "$$(tail -n 1 $(OWN)/$(1).log)" = "BENCH FAIL" || { tail -n 5 $(OWN)/$(1).log; echo "$(1): the bad input was not caught"; exit 1; }
@grep -q -- '$(5)' $(OWN)/$(1).log || { tail -n 5 $(OWN)/$(1).log; echo "$(1): failed, but not on '$(5)'"; exit 1; }
@echo "$(1): caught, $$(grep -m 1 -- '$(5)' $(OWN)/$(1).log)"
endef

# $(call own_patch,file,sed script,copy) writes a patched copy of one RTL file and fails if
# the patch changed nothing
define own_patch
@mkdir -p $(dir $(3))
sed -e '$(2)' $(1) > $(3)
@! cmp -s $(1) $(3) || { echo "patch of $(1) matched nothing"; exit 1; }
endef

# SLVT share. The top is the build's own unless SLVT_TOP names another DEF.
SLVT_TOP ?=
SLVT_SHARE = python3 scripts/slvt_share.py --build $(BUILD)$(if $(SLVT_TOP), --top $(SLVT_TOP))

check-slvt:
	$(SLVT_SHARE)

# Four-state reset simulation, from unknown state with the clocks stopped
XPROP_FILES = $(OWN_TOP_RTL) $(OWN_CELL_MODELS) tb/dem_top_xprop_tb.sv

check-xprop:
	$(call own_bench,xprop,dem_top_xprop_tb,$(XPROP_FILES),)

# Clamp simulation: tiles unpowered in functional and test mode, then the closing time with
# running tiles
CLAMP_UNPOWERED_FILES = $(OWN_UNPOWERED_RTL) $(OWN_CELL_MODELS) tb/dem_top_clamp_tb.sv
CLAMP_FILES = $(OWN_TOP_RTL) $(OWN_CELL_MODELS) tb/dem_top_clamp_tb.sv

check-clamps:
	$(call own_bench,clamp_func,dem_top_clamp_tb,$(CLAMP_UNPOWERED_FILES),+test=func)
	$(call own_bench,clamp_shift,dem_top_clamp_tb,$(CLAMP_UNPOWERED_FILES),+test=shift)
	$(call own_bench,clamp_close,dem_top_clamp_tb,$(CLAMP_FILES),+test=close)

# Bad inputs. SLVT: the final tile with every RVT cell made SLVT, a missing file and a cut
# DEF. Reset: the gate that holds pmic_dem_en low in reset removed, and the reset of pslverr
# removed. Clamps: the LSB clamps of every channel left open, and the tile scan-out clamps
# opened by test_mode alone.
OWN_BAD := $(OWN)/bad
SLVT_TILE := $(firstword $(wildcard $(BUILD)/dem_tile/final.v $(BUILD)/dem_tile/placed.v))
SLVT_TILE_DEF := $(firstword $(wildcard $(BUILD)/dem_tile/final.def $(BUILD)/dem_tile/placed.def))

check-slvt-bad:
	@mkdir -p $(OWN_BAD)
	@test -n "$(SLVT_TILE)" || { echo "no tile netlist to derive the SLVT case from"; exit 1; }
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLVT_TILE) > $(OWN_BAD)/slvt_heavy_tile.v
	@if $(SLVT_SHARE) --tile $(OWN_BAD)/slvt_heavy_tile.v > $(OWN_BAD)/slvt_heavy.log; then \
	    cat $(OWN_BAD)/slvt_heavy.log; echo "slvt_share passed a netlist with too many SLVT cells"; exit 1; fi
	@grep -q 'above 28%' $(OWN_BAD)/slvt_heavy.log || { cat $(OWN_BAD)/slvt_heavy.log; exit 1; }
	@echo "slvt_heavy: caught, $$(grep -m 1 'above 28%' $(OWN_BAD)/slvt_heavy.log)"
	@if $(SLVT_SHARE) --tile $(OWN_BAD)/missing.def > $(OWN_BAD)/slvt_missing.log; then \
	    echo "slvt_share passed a missing file"; exit 1; fi
	@echo "slvt_missing: caught, $$(head -n 1 $(OWN_BAD)/slvt_missing.log)"
	@test -n "$(SLVT_TILE_DEF)" || { echo "no tile DEF to cut"; exit 1; }
	head -n 2000 $(SLVT_TILE_DEF) > $(OWN_BAD)/cut.def
	@if $(SLVT_SHARE) --tile $(OWN_BAD)/cut.def > $(OWN_BAD)/slvt_cut.log; then \
	    echo "slvt_share passed a cut DEF"; exit 1; fi
	@echo "slvt_cut: caught, $$(head -n 1 $(OWN_BAD)/slvt_cut.log)"

check-own-bad: check-slvt-bad
	$(call own_patch,rtl/dem_top.v,s/(pmic_enable && !sclk_rst)/pmic_enable/,$(OWN_BAD)/enable/dem_top.v)
	$(call own_bad,xprop_enable,dem_top_xprop_tb,$(filter-out rtl/dem_top.v,$(XPROP_FILES)) $(OWN_BAD)/enable/dem_top.v,,pmic_dem_en is)
	$(call own_patch,rtl/dem_apb_slave.v,/if (rst) begin/$(comma)/end else begin/{/pslverr <= 1.b0;/d},$(OWN_BAD)/pslverr/dem_apb_slave.v)
	$(call own_bad,xprop_pslverr,dem_top_xprop_tb,$(filter-out rtl/dem_apb_slave.v,$(XPROP_FILES)) $(OWN_BAD)/pslverr/dem_apb_slave.v,,pslverr unknown)
	$(call own_patch,rtl/dem_clamp.v,/g_lsb/$(comma)/end/s/\.B(dac_open)/.B(1\x27b1)/,$(OWN_BAD)/clamp/dem_clamp.v)
	$(call own_bad,clamp_open_lsb,dem_top_clamp_tb,$(filter-out rtl/dem_clamp.v,$(CLAMP_UNPOWERED_FILES)) $(OWN_BAD)/clamp/dem_clamp.v,+test=func,dac_lsb_ch)
	$(call own_bad,clamp_open_lsb_close,dem_top_clamp_tb,$(filter-out rtl/dem_clamp.v,$(CLAMP_FILES)) $(OWN_BAD)/clamp/dem_clamp.v,+test=close,more than 4)
	$(call own_patch,rtl/dem_top.v,s/scan_open = test_mode && pmic_dem_good;/scan_open = test_mode;/,$(OWN_BAD)/scan/dem_top.v)
	$(call own_bad,clamp_open_scan,dem_top_clamp_tb,$(filter-out rtl/dem_top.v,$(CLAMP_UNPOWERED_FILES)) $(OWN_BAD)/scan/dem_top.v,+test=shift,scan_out unknown)
