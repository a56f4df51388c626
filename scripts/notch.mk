# Notch depth of the benches' coefficient sets at every workload carrier, and the same check on
# sets made for carriers in the upper band, which must fail

.PHONY: check-notch check-notch-bad

NOTCH := $(BUILD)/notch
NOTCH_RTL ?= rtl/dem_tile.v
NOTCH_TILE_BENCH ?= tb/dem_tile_tb.sv
NOTCH_TOP_BENCH ?= tb/dem_top_tb.sv
NOTCH_WRONG_CARRIERS ?= 0.30,0.33,0.36,0.39
NOTCH_RUN = python3 scripts/notch_response.py --rtl $(NOTCH_RTL) --tile-bench $(NOTCH_TILE_BENCH) \
    --top-bench $(NOTCH_TOP_BENCH)

check-notch:
	@mkdir -p $(NOTCH)
	$(NOTCH_RUN) --table $(NOTCH)/table.rst

check-notch-bad:
	@mkdir -p $(NOTCH)
	@if $(NOTCH_RUN) --taps-for $(NOTCH_WRONG_CARRIERS) > $(NOTCH)/wrong_carriers.log 2>&1; then \
	    cat $(NOTCH)/wrong_carriers.log; echo "notch_response passed sets made for $(NOTCH_WRONG_CARRIERS)"; exit 1; fi
	@grep -q '^NOTCH FAIL: shallower' $(NOTCH)/wrong_carriers.log || \
	    { tail -5 $(NOTCH)/wrong_carriers.log; echo "notch_response failed for another reason"; exit 1; }
	@echo "notch_response caught sets made for $(NOTCH_WRONG_CARRIERS):"; grep '^NOTCH FAIL' $(NOTCH)/wrong_carriers.log
