# Sign-off of both levels from a clean checkout, and the project's own checks beside it

SIGNOFF_JOBS ?= 6
FLAT := $(BUILD)/flat
FLAT_MODES := func:SS func:FF shift:SS shift:FF tiles_off:SS tiles_off:FF

.PHONY: signoff signoff-tile signoff-top own-checks flat-timing flat-timing-bad

signoff: signoff-tile signoff-top own-checks

signoff-tile: tile
	signoff run signoff/dem_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-tile top
	signoff run signoff/dem_top.toml -j $(SIGNOFF_JOBS)

own-checks: signoff-top
	$(MAKE) flat-timing flat-timing-bad scan-shift-tile scan-shift-tile-bad check-floorplan check-floorplan-bad \
	    check-slvt check-xprop check-clamps check-own-bad

# Flat timing reads both levels' netlists and parasitics as the sign-off runs wrote them
flat-timing:
	@mkdir -p $(FLAT)
	@status=0; for point in $(FLAT_MODES); do \
	    mode=$${point%%:*}; corner=$${point##*:}; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^flat \|^FLAT TIMING' $(FLAT)/$${mode}_$$corner.log || { echo "flat timing $$mode $$corner did not run"; status=1; }; \
	done; exit $$status

# The same check with sclk cut to 600 ps must fail
flat-timing-bad:
	@rm -rf $(FLAT)/bad && mkdir -p $(FLAT)/bad
	@cp constraints/dem_top/*.sdc $(FLAT)/bad/
	@sed -i 's/-period 1176/-period 600/' $(FLAT)/bad/clocks.sdc
	@cmp -s constraints/dem_top/clocks.sdc $(FLAT)/bad/clocks.sdc && { echo "the bad constraints are unchanged"; exit 1; } || true
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_CONSTRAINTS=$(FLAT)/bad $(PNR) scripts/flat_timing.tcl > $(FLAT)/bad.log 2>&1; then \
	    echo "flat timing passed a 600 ps sclk"; exit 1; fi
	@grep -q 'FLAT TIMING FAIL func SS' $(FLAT)/bad.log || { tail -5 $(FLAT)/bad.log; echo "flat timing failed for another reason"; exit 1; }
	@echo "flat timing caught the 600 ps sclk:"; grep -h '^flat ' $(FLAT)/bad.log
