# Sign-off of both levels from a clean checkout, and the project's own checks beside it

SIGNOFF_JOBS ?= 6
# Further flags of the whole runs, such as --release
SIGNOFF_FLAGS ?=
FLAT := $(BUILD)/flat
FLAT_MODES := func:SS func:FF shift:SS shift:FF tiles_off:SS tiles_off:FF
# Sign-off writes each configuration's run under build/signoff, where the top's check of its
# hardened tile finds the tile's run
SIGNOFF_TILE_RUN := build/signoff/dem_tile$(GRADE_SUFFIX)
SIGNOFF_TOP_RUN := build/signoff/dem_top$(GRADE_SUFFIX)
FLAT_ENV = FLAT_CONSTRAINTS=$(TOP_CONSTRAINTS) FLAT_TILE_RUN=$(SIGNOFF_TILE_RUN) FLAT_TOP_RUN=$(SIGNOFF_TOP_RUN)

.PHONY: signoff signoff-grade signoff-tile signoff-top own-checks flat-timing flat-timing-bad ir-maps ir-maps-bad

# Both speed grades, then the power-recovered tile and its top, one after the other, so that one
# sign-off runs at a time
signoff:
	$(MAKE) signoff-grade
	$(MAKE) GRADE=g1000 BUILD=$(BUILD)/g1000 signoff-grade
	$(MAKE) GRADE=lp BUILD=$(BUILD)/lp RELEASE_BUILD=$(BUILD) signoff-lp

signoff-grade: signoff-tile signoff-top own-checks mute-own-checks

signoff-tile: tile
	signoff run signoff/dem_tile$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top
	signoff run signoff/dem_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks: signoff-top
	$(MAKE) flat-timing flat-timing-bad ir-maps ir-maps-bad scan-shift-top-xprop scan-shift-top-bad scan-shift-tile scan-shift-tile-bad check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
	    check-slvt check-xprop check-clamps check-own-bad power-netlist-checks check-notch check-notch-bad check-mutant-proofs check-mutant-proofs-bad \
	    equiv-final equiv-final-bad check-gaps check-gaps-bad

# Flat timing reads both levels' netlists and parasitics as the sign-off runs wrote them
flat-timing:
	@mkdir -p $(FLAT)
	@status=0; for point in $(FLAT_MODES); do \
	    mode=$${point%%:*}; corner=$${point##*:}; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) $(PNR) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^flat \|^FLAT TIMING' $(FLAT)/$${mode}_$$corner.log || { echo "flat timing $$mode $$corner did not run"; status=1; }; \
	done; exit $$status

# The same check with sclk cut to 600 ps must fail
flat-timing-bad:
	@rm -rf $(FLAT)/bad && mkdir -p $(FLAT)/bad
	@cp $(TOP_CONSTRAINTS)/*.sdc $(FLAT)/bad/
	@sed -i 's/-period $(SCLK_PERIOD_PS)/-period 600/' $(FLAT)/bad/clocks.sdc
	@cmp -s $(TOP_CONSTRAINTS)/clocks.sdc $(FLAT)/bad/clocks.sdc && { echo "the bad constraints are unchanged"; exit 1; } || true
	@if FLAT_MODE=func FLAT_CORNER=SS $(FLAT_ENV) FLAT_CONSTRAINTS=$(FLAT)/bad $(PNR) scripts/flat_timing.tcl > $(FLAT)/bad.log 2>&1; then \
	    echo "flat timing passed a 600 ps sclk"; exit 1; fi
	@grep -q 'FLAT TIMING FAIL func SS' $(FLAT)/bad.log || { tail -5 $(FLAT)/bad.log; echo "flat timing failed for another reason"; exit 1; }
	@echo "flat timing caught the 600 ps sclk:"; grep -h '^flat ' $(FLAT)/bad.log

# IR drop of each rail through both levels at 1.25 times the peak workload, and maps of it
ir-maps:
	python3 scripts/ir_maps.py --tile $(SIGNOFF_TILE_RUN) --top $(SIGNOFF_TOP_RUN) --maps $(BUILD)/ir_maps

# The same with the top's VDD pulled 25 mV lower everywhere must fail
ir-maps-bad:
	@rm -rf $(BUILD)/ir_maps_bad && mkdir -p $(BUILD)/ir_maps_bad/ir
	@cp $(SIGNOFF_TOP_RUN)/ir/VDD_DEM.voltage.csv $(SIGNOFF_TOP_RUN)/ir/VSS.voltage.csv $(BUILD)/ir_maps_bad/ir/
	@awk -F, 'BEGIN { OFS = "," } NR == 1 { print; next } { $$NF = sprintf("%.6f", $$NF - 0.025); print }' \
	    $(SIGNOFF_TOP_RUN)/ir/VDD.voltage.csv > $(BUILD)/ir_maps_bad/ir/VDD.voltage.csv
	@if python3 scripts/ir_maps.py --tile $(SIGNOFF_TILE_RUN) --top $(BUILD)/ir_maps_bad \
	    --maps $(BUILD)/ir_maps_bad/maps > $(BUILD)/ir_maps_bad/report.txt 2>&1; then \
	    cat $(BUILD)/ir_maps_bad/report.txt; echo "the IR check passed a 25 mV drop"; exit 1; fi
	@grep -q '^VDD .* FAIL' $(BUILD)/ir_maps_bad/report.txt || { cat $(BUILD)/ir_maps_bad/report.txt; echo "the IR check failed for another reason"; exit 1; }
	@echo "the IR check caught a 25 mV drop on VDD:"; grep '^VDD ' $(BUILD)/ir_maps_bad/report.txt
