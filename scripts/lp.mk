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
