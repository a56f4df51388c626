# Scan shift through the 18 chains of the top layout netlist

SCAN_TOP := $(BUILD)/scantop
SCAN_TOP_JOBS ?= 4
SCAN_TOP_SOURCES := scripts/scan_shift_top.py scripts/scan_shift_top_tb.sv
SCAN_TOP_RUN = python3 scripts/scan_shift_top.py $(TOP)/final.v $(TILE)/final.v --jobs $(SCAN_TOP_JOBS)

.PHONY: scan-shift-top scan-shift-top-bad scan-shift-top-xprop

# The layouts are order-only prerequisites so that a timestamp alone never reruns the top's flow
scan-shift-top: $(SCAN_TOP_SOURCES) | $(TOP)/final.odb $(TILE)/final.odb
	$(SCAN_TOP_RUN) --work $(SCAN_TOP)/shift

# Both faults must fail: a cut link in the top's sclk chain, and a tile's scan-out clamp held shut
scan-shift-top-bad: $(SCAN_TOP_SOURCES) | $(TOP)/final.odb $(TILE)/final.odb
	@for fault in "cut 16" "clamp 5"; do \
	    set -- $$fault; \
	    log=$(SCAN_TOP)/shift_$$1.log; \
	    if $(SCAN_TOP_RUN) --work $(SCAN_TOP)/shift_$$1 --$$1 $$2 > $$log 2>&1; then \
	        cat $$log; echo "scan shift passed with a $$1 fault"; exit 1; fi; \
	    grep -q 'SCAN SHIFT FAIL' $$log || { cat $$log; echo "scan shift with a $$1 fault did not run"; exit 1; }; \
	    echo "scan shift caught the $$1 fault:"; grep -E 'tied low|chain (5|16):|SCAN' $$log; \
	done

# The same shift in the four-state simulator, so that an unknown scan_out or DAC pin shows as X.
# It reuses the netlist, models and chain lengths that scan-shift-top leaves in its folder.
scan-shift-top-xprop: scan-shift-top
	timeout 300 $(call SIM_FOUR_STATE,scan_shift_top_tb,scripts/scan_shift_top_tb.sv \
	    $(SCAN_TOP)/shift/clock_gates.v $(SCAN_TOP)/shift/cells.v $(SCAN_TOP)/shift/netlist.v,$(SCAN_TOP)/cache,\
	    $$(cat $(SCAN_TOP)/shift/plusargs)) > $(SCAN_TOP)/xprop.log 2>&1 || echo "exit status $$?" >> $(SCAN_TOP)/xprop.log
	@grep -E '^(chain|check|SCAN)|exit status' $(SCAN_TOP)/xprop.log
	@grep -q 'SCAN SHIFT PASS' $(SCAN_TOP)/xprop.log && ! grep -q 'exit status' $(SCAN_TOP)/xprop.log
