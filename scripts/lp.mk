# Power-recovered 850 MHz tile (make GRADE=lp): the released RTL, bench and constraints, with
# flow settings and a build folder of its own

.PHONY: workload-ports

# Port trace of the tile bench's workload test, which synthesis and the router replay to price power
workload-ports: $(TILE)/workload_ports.vcd

$(TILE)/workload_ports.stamp: STAMP_SETTINGS = $(SCLK_PERIOD_NS)
$(TILE)/workload_ports.stamp: FORCE $(OWN_CELL_MODELS) $(TILE_RTL) model/dem_tile_model.sv tb/dem_tile_tb.sv scripts/workload_ports.sv
	$(content_stamp)

$(TILE)/workload_ports.vcd: $(TILE)/workload_ports.stamp
	timeout 300 $(call SIM_FOUR_STATE,workload_ports,$(OWN_CELL_MODELS) $(TILE_RTL) model/dem_tile_model.sv tb/dem_tile_tb.sv scripts/workload_ports.sv,$(TILE)/workload_cache,+test=workload +period_ns=$(SCLK_PERIOD_NS) +ports_vcd=$@) \
	    > $(TILE)/workload_ports.log 2>&1 || { tail -5 $(TILE)/workload_ports.log; rm -f $@; exit 1; }
	@test "$$(tail -n 1 $(TILE)/workload_ports.log)" = "BENCH PASS" || { tail -5 $(TILE)/workload_ports.log; rm -f $@; exit 1; }
	@grep -q '^#' $@ || { echo "workload_ports: $@ holds no change"; exit 1; }

# Pins against the released tile's, on the globally placed layout for CI and the final one for
# sign-off, and the same with sclk moved by one track pitch, which must fail
.PHONY: check-pins check-pins-bad
PINS_DEF ?= $(TILE)/place_global.def

check-pins: $(PINS_DEF) $(TILE_PIN_DEF)
	@test -n "$(TILE_PIN_DEF)" || { echo "check-pins: no released tile to hold the pins to (GRADE=lp)"; exit 1; }
	python3 scripts/check_pins.py $(TILE_PIN_DEF) $(PINS_DEF)

check-pins-bad: $(PINS_DEF) $(TILE_PIN_DEF)
	@mkdir -p $(TILE)/pins_bad
	sed -e '/^    - sclk + NET/,/;/s/+ PLACED ( \([0-9]*\) /+ PLACED ( \1_ /' $(PINS_DEF) | \
	    awk '{ if (match($$0, /[0-9]+_ /)) { value = substr($$0, RSTART, RLENGTH - 2); sub(/[0-9]+_ /, (value + 72) " ") } print }' \
	    > $(TILE)/pins_bad/moved_sclk.def
	@! cmp -s $(PINS_DEF) $(TILE)/pins_bad/moved_sclk.def || { echo "check-pins-bad: sclk was not moved"; exit 1; }
	@if python3 scripts/check_pins.py $(TILE_PIN_DEF) $(TILE)/pins_bad/moved_sclk.def > $(TILE)/pins_bad/check.log; then \
	    cat $(TILE)/pins_bad/check.log; echo "check-pins passed a moved sclk pin"; exit 1; fi
	@grep -q '^FAIL pin sclk' $(TILE)/pins_bad/check.log || { cat $(TILE)/pins_bad/check.log; exit 1; }
	@echo "check-pins caught the moved sclk pin:"; grep '^FAIL' $(TILE)/pins_bad/check.log
