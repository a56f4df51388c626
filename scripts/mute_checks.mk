# Netlist checks of the ECO'd top with channels muted, with their bad inputs

MUTE_CHECK_TARGETS := mute-checks mute-checks-bad mute-netlist-files mute-rtl mute-rtl-xprop \
        mute-rtl-clamp-func mute-rtl-clamp-shift mute-rtl-clamp-close mute-rtl-bad mute-upf mute-upf-bad \
        mute-clamp-structure mute-clamp-structure-bad mute-power-off mute-power-off-func \
        mute-power-off-test-mode mute-power-off-bad mute-power-off-bad-clamp mute-power-off-bad-unmuted \
        mute-reset mute-reset-bad mute-reset-bad-sync mute-reset-bad-unmuted mute-clamp-netlist \
        mute-clamp-netlist-func mute-clamp-netlist-close mute-clamp-netlist-bad mute-clamp-netlist-bad-clamp \
        mute-clamp-netlist-bad-unmuted mute-scan-shift mute-scan-shift-bad mute-scan-shift-xprop

.PHONY: $(MUTE_CHECK_TARGETS)

MUTE_CHECKS := $(MUTE)/checks
MUTE_NETLIST := $(MUTE)/final.v
MUTE_TB := $(ECO_SOURCES)/tb
MUTE_POWER := $(MUTE_CHECKS)/poweroff
MUTE_SCAN := $(MUTE_CHECKS)/scantop
MUTE_OWN := $(MUTE_CHECKS)/rtl

# Channels that the patched benches mute (CHAN_MUTE bits, hex); the bad runs set their own
MUTE_CHANNELS ?= a5
MUTE_PLUSARGS = +mute=$(MUTE_CHANNELS)

mute-checks: mute-rtl mute-upf mute-clamp-structure mute-power-off mute-reset mute-clamp-netlist \
        mute-scan-shift mute-scan-shift-xprop

mute-checks-bad: mute-rtl-bad mute-upf-bad mute-clamp-structure-bad mute-power-off-bad mute-reset-bad \
        mute-clamp-netlist-bad mute-scan-shift-bad

# The released macros write into OWN and POWER_OFF; for these targets those are folders of their own.
# Each bench run is a target of its own, so that make -k runs all of them past a failure.
$(MUTE_CHECK_TARGETS): OWN = $(MUTE_OWN)
$(MUTE_CHECK_TARGETS): POWER_OFF = $(MUTE_POWER)

MUTE_TB_PATCHED := $(ECO_SOURCES)/tb/patched

# An ECO'd netlist may drive output ports by assign statements from nets of the mute unit (earlier
# ECO runs drove scan_out[16] and scan_out[17] so), which the released netlist readers refuse. The
# structural checks, the faults and the scan shift read a copy with each such net merged into its
# port, the same netlist when there is none; the good simulations run the netlist as it is.
define MUTE_PORT_ALIASES
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
ports = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
assigns = re.findall(r"^[ \t]*assign[ \t]+(\w+)(\[\d+\])?[ \t]*=[ \t]*(\\\S+|\w+)[ \t]*;[ \t]*$$", text, re.M)
if len(assigns) != len(re.findall(r"^\s*assign\b", text, re.M)):
    sys.exit("port aliases: an assign that is not an output port taking one net")
for port, index, net in assigns:
    name = re.escape(net) + (r"(?=\s)" if net.startswith("\\") else r"\b")
    if port not in ports:
        sys.exit(f"port aliases: {port}{index} is no output port")
    text, wires = re.subn(r"^[ \t]*wire[ \t]+" + name + r"\s*;[ \t]*\n", "", text, flags=re.M)
    text, uses = re.subn(r"\(\s*" + name + r"\s*\)", f"({port}{index})", text)
    text, _ = re.subn(r"^[ \t]*assign[ \t]+" + re.escape(port + index) + r"[ \t]*=.*\n", "", text, flags=re.M)
    if wires != 1 or uses != 1:
        sys.exit(f"port aliases: {net.strip()} is declared {wires} times and on {uses} pins, not once each")
    print(f"port aliases: {net.strip()} merged into port {port}{index}")
open(target, "w").write(text)
endef
export MUTE_PORT_ALIASES

$(MUTE_CHECKS)/netlist.v: $(MUTE_NETLIST)
	@mkdir -p $(@D)
	python3 -c "$$MUTE_PORT_ALIASES" $< $@.part
	mv $@.part $@

# Files of the simulations, as power-netlist-files writes them: top.v is the ECO'd netlist as it
# is, top_merged.v the copy with its port aliases merged, which the faults start from
MUTE_SIM_CELLS = $(MUTE_POWER)/defines.v $(MUTE_POWER)/cells.v $(wildcard rtl/sim/*.v)

mute-netlist-files: $(MUTE_CHECKS)/netlist.v $(MUTE_TB_PATCHED)
	$(call power_inputs,$(MUTE_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TILE_LEF) $(POWER_KIT_LEF))
	@mkdir -p $(MUTE_POWER)
	@sha256sum $(MUTE_NETLIST) | sed 's/^/netlist checked: /'
	@python3 scripts/netlist_sim.py cells $(MUTE_POWER)/cells.v $(addprefix --liberty ,$(SS_LIBS)) \
	    --netlist $(MUTE_NETLIST) --netlist $(POWER_TILE_NETLIST)
	python3 scripts/netlist_sim.py strip $(MUTE_NETLIST) $(MUTE_POWER)/top.v
	python3 scripts/netlist_sim.py strip $(MUTE_CHECKS)/netlist.v $(MUTE_POWER)/top_merged.v
	python3 scripts/netlist_sim.py strip $(POWER_TILE_NETLIST) $(MUTE_POWER)/tile.v
	python3 scripts/netlist_sim.py strip $(POWER_TILE_NETLIST) $(MUTE_POWER)/tile_layout.v --rename dem_tile_layout
	python3 scripts/netlist_sim.py probes $(MUTE_CHECKS)/netlist.v $(MUTE_POWER)/probes.sv $(POWER_LEF_ARGS)
	printf '`define DEM_TAPS %s\n`define DEM_NETLIST\n' $(TAPS) > $(MUTE_POWER)/defines.v

# The forcing gate of a sample bit: the AND2 in front of the D pin of u_sample_reg_chC.q[B], through
# any hold buffers, whose pin B comes from u_mute.mute[C] alone and pin A from no flop of the mute.
# Printed as INSTANCE=BUFFER for netlist_fault.py --swap-cell, which keeps pin A, so the sample
# passes however the channel is muted.
define MUTE_FORCING_GATE
import sys
sys.path.insert(0, "scripts")
from netlist_graph import AND2, Netlist, read_lef_pins
path, channel, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
netlist = Netlist(path, read_lef_pins(sys.argv[4:]))
register = [name for name in netlist.cells if name.lstrip("\\").startswith(f"u_sample_reg_ch{channel}.q[{bit}]")]
if len(register) != 1:
    sys.exit(f"forcing gate: {len(register)} sample registers of channel {channel} bit {bit}")
net, inversions = netlist.source(netlist.pin_net(register[0], "D"))
gate = netlist.driver[net][0]
if gate is None or inversions or not AND2.match(netlist.master(gate)):
    sys.exit(f"forcing gate: the D pin of {register[0]} is not driven by an AND2 through buffers")
def flops(pin):
    return sorted(item.lstrip("\\") for kind, item in netlist.fan_in(netlist.pin_net(gate, pin)) if kind == "flop")
mute = [flop for flop in flops("B") if flop.startswith(f"u_mute.mute[{channel}]")]
if len(mute) != 1 or len(flops("B")) != 1 or any(flop.startswith("u_mute.") for flop in flops("A")):
    sys.exit(f"forcing gate: {gate} does not take u_mute.mute[{channel}] on pin B alone")
flavour = netlist.master(gate).rsplit("_", 1)[1]
print(f"{gate.lstrip(chr(92))}=BUFx2_ASAP7_75t_{flavour}")
endef
export MUTE_FORCING_GATE

# The gate of channel 0, bit 0, which every mix of the bad runs (+mute=a5) mutes
MUTE_GATE_FAULT = --swap-cell "$$(python3 -c "$$MUTE_FORCING_GATE" $(MUTE_CHECKS)/netlist.v 0 0 $(POWER_KIT_LEF) $(POWER_TILE_LEF))"

# RTL: the reset and clamp benches on the patched RTL, the clamp's shift run included, which stays on
# the RTL at the released checks too
MUTE_XPROP_RTL_FILES = $(MUTE_RTL) $(OWN_CELL_MODELS) $(MUTE_TB)/dem_top_xprop_tb.sv
MUTE_CLAMP_RTL_FILES = $(MUTE_RTL) $(OWN_CELL_MODELS) $(MUTE_TB)/dem_top_clamp_tb.sv
MUTE_CLAMP_UNPOWERED_RTL_FILES = $(filter-out %/dem_tile.v,$(MUTE_RTL)) $(MUTE_TB)/dem_tile_dark.v $(OWN_CELL_MODELS) \
    $(MUTE_TB)/dem_top_clamp_tb.sv

mute-rtl: mute-rtl-xprop mute-rtl-clamp-func mute-rtl-clamp-shift mute-rtl-clamp-close

mute-rtl-xprop: $(MUTE_TB_PATCHED) $(ECO_SOURCES)/rtl/patched
	$(call own_bench,xprop,dem_top_xprop_tb,$(MUTE_XPROP_RTL_FILES),$(MUTE_PLUSARGS))

mute-rtl-clamp-func: $(MUTE_TB_PATCHED) $(ECO_SOURCES)/rtl/patched
	$(call own_bench,clamp_func,dem_top_clamp_tb,$(MUTE_CLAMP_UNPOWERED_RTL_FILES),+test=func $(MUTE_PLUSARGS))

mute-rtl-clamp-shift: $(MUTE_TB_PATCHED) $(ECO_SOURCES)/rtl/patched
	$(call own_bench,clamp_shift,dem_top_clamp_tb,$(MUTE_CLAMP_UNPOWERED_RTL_FILES),+test=shift $(MUTE_PLUSARGS))

mute-rtl-clamp-close: $(MUTE_TB_PATCHED) $(ECO_SOURCES)/rtl/patched
	$(call own_bench,clamp_close,dem_top_clamp_tb,$(MUTE_CLAMP_RTL_FILES),+test=close $(MUTE_PLUSARGS))

# The released RTL faults on the patched sources, and the mute of channel 0 taken out of dem_top
MUTE_RTL_BAD := $(MUTE_OWN)/bad
mute_rtl_without = $(filter-out $(ECO_SOURCES)/rtl/$(1),$(2)) $(MUTE_RTL_BAD)/$(3)/$(1)

mute-rtl-bad: $(MUTE_TB_PATCHED) $(ECO_SOURCES)/rtl/patched
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_top.v,s/(pmic_enable && !sclk_rst)/pmic_enable/,$(MUTE_RTL_BAD)/enable/dem_top.v)
	$(call own_bad,xprop_enable,dem_top_xprop_tb,$(call mute_rtl_without,dem_top.v,$(MUTE_XPROP_RTL_FILES),enable),+mute=a5,pmic_dem_en is)
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_apb_slave.v,/if (rst) begin/$(comma)/end else begin/{/pslverr <= 1.b0;/d},$(MUTE_RTL_BAD)/pslverr/dem_apb_slave.v)
	$(call own_bad,xprop_pslverr,dem_top_xprop_tb,$(call mute_rtl_without,dem_apb_slave.v,$(MUTE_XPROP_RTL_FILES),pslverr),+mute=a5,pslverr unknown)
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_clamp.v,/g_lsb/$(comma)/end/s/\.B(dac_open)/.B(1\x27b1)/,$(MUTE_RTL_BAD)/clamp/dem_clamp.v)
	$(call own_bad,clamp_open_lsb,dem_top_clamp_tb,$(call mute_rtl_without,dem_clamp.v,$(MUTE_CLAMP_UNPOWERED_RTL_FILES),clamp),+test=func +mute=a5,dac_lsb_ch)
	$(call own_bad,clamp_open_lsb_close,dem_top_clamp_tb,$(call mute_rtl_without,dem_clamp.v,$(MUTE_CLAMP_RTL_FILES),clamp),+test=close +mute=a5,more than 4)
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_top.v,s/scan_open = test_mode && pmic_dem_good;/scan_open = test_mode;/,$(MUTE_RTL_BAD)/scan/dem_top.v)
	$(call own_bad,clamp_open_scan,dem_top_clamp_tb,$(call mute_rtl_without,dem_top.v,$(MUTE_CLAMP_UNPOWERED_RTL_FILES),scan),+test=shift +mute=a5,scan_out unknown)
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_top.v,s/mute\[0\] ? 16.h0000 : sample_ch0/sample_ch0/,$(MUTE_RTL_BAD)/unmuted/dem_top.v)
	$(call own_bad,xprop_unmuted,dem_top_xprop_tb,$(call mute_rtl_without,dem_top.v,$(MUTE_XPROP_RTL_FILES),unmuted),+mute=a5,muted channel 0:)

# Power intent on the ECO'd netlist, and the same with u_tile5 left out of PD_DEM
mute-upf:
	$(call power_inputs,$(MUTE_NETLIST) $(POWER_TILE_LEF) $(POWER_UPF))
	@mkdir -p $(MUTE_POWER)
	TILE_LEF=$(POWER_TILE_LEF) UPF_NETLIST=$(MUTE_NETLIST) UPF_FILE=$(POWER_UPF) UPF_OUT=$(MUTE_POWER)/dem_top.netlist.upf \
	    $(PNR) scripts/upf_netlist.tcl > $(MUTE_POWER)/upf.log 2>&1 || { grep -E '^upf_netlist|^UPF' $(MUTE_POWER)/upf.log; exit 1; }
	@grep -E '^upf_netlist: (supply|domain|[0-9])' $(MUTE_POWER)/upf.log
	@echo "upf_netlist: $$(grep -c '^upf_netlist: isolation' $(MUTE_POWER)/upf.log) isolation strategies, listed in $(MUTE_POWER)/upf.log"
	@grep -x 'UPF NETLIST PASS' $(MUTE_POWER)/upf.log

mute-upf-bad:
	$(call power_inputs,$(MUTE_NETLIST) $(POWER_TILE_LEF) $(POWER_UPF))
	@mkdir -p $(MUTE_POWER)/bad
	sed -e '/create_power_domain PD_DEM/s/ u_tile5//' $(POWER_UPF) > $(MUTE_POWER)/bad/tile5_on.upf
	@! cmp -s $(POWER_UPF) $(MUTE_POWER)/bad/tile5_on.upf || { echo "the UPF edit matched nothing"; exit 1; }
	@if TILE_LEF=$(POWER_TILE_LEF) UPF_NETLIST=$(MUTE_NETLIST) UPF_FILE=$(MUTE_POWER)/bad/tile5_on.upf \
	    UPF_OUT=$(MUTE_POWER)/bad/tile5_on.read.upf $(PNR) scripts/upf_netlist.tcl > $(MUTE_POWER)/upf_bad.log 2>&1; then \
	    grep '^upf_netlist' $(MUTE_POWER)/upf_bad.log; echo "the UPF check passed u_tile5 on VDD"; exit 1; fi
	@grep -q 'u_tile5 is not in PD_DEM' $(MUTE_POWER)/upf_bad.log || { tail -5 $(MUTE_POWER)/upf_bad.log; echo "the UPF check failed for another reason"; exit 1; }
	@echo "the UPF check caught u_tile5 outside PD_DEM:"; grep 'u_tile5 is not' $(MUTE_POWER)/upf_bad.log

# Every tile output reaches the top through a clamp; both released faults must fail
mute-clamp-structure: $(MUTE_CHECKS)/netlist.v
	$(call power_inputs,$(POWER_TILE_LEF) $(POWER_KIT_LEF))
	python3 scripts/clamp_structure.py $(MUTE_CHECKS)/netlist.v $(POWER_LEF_ARGS)

mute-clamp-structure-bad: $(MUTE_CHECKS)/netlist.v
	$(call power_inputs,$(POWER_TILE_LEF) $(POWER_KIT_LEF))
	$(call power_fault,$(MUTE_CHECKS)/netlist.v,$(MUTE_POWER)/bad/clamp_bypassed.v,--bypass-clamp 'u_tile3/lsb[5]')
	$(call power_fault,$(MUTE_CHECKS)/netlist.v,$(MUTE_POWER)/bad/clamp_open.v,--open-clamp 'u_tile6/element_en[9]')
	@for fault in clamp_bypassed clamp_open; do \
	    log=$(MUTE_POWER)/bad/$$fault.log; \
	    if python3 scripts/clamp_structure.py $(MUTE_POWER)/bad/$$fault.v $(POWER_LEF_ARGS) > $$log 2>&1; then \
	        cat $$log; echo "the clamp check passed $$fault.v"; exit 1; fi; \
	    grep -q 'unclamped' $$log || { cat $$log; echo "the clamp check failed $$fault.v for another reason"; exit 1; }; \
	    echo "the clamp check caught $$fault.v:"; grep -E 'unclamped|FAIL' $$log; \
	done

# Power-off with VDD_DEM switched under the tiles, in functional and test mode
MUTE_POWER_OFF_FILES = $(MUTE_SIM_CELLS) $(MUTE_POWER)/tile_layout.v $(MUTE_TB)/dem_tile_switched.v $(MUTE_POWER)/probes.sv \
    model/dem_tile_model.sv $(MUTE_TB)/dem_top_pmic.sv $(MUTE_TB)/dem_top_poweroff_tb.sv

mute-power-off: mute-power-off-func mute-power-off-test-mode

mute-power-off-func: mute-netlist-files
	$(call power_bench,power_off_func,dem_top_poweroff_tb,$(MUTE_POWER_OFF_FILES) $(MUTE_POWER)/top.v,+test=func $(MUTE_PLUSARGS))

mute-power-off-test-mode: mute-netlist-files
	$(call power_bench,power_off_test_mode,dem_top_poweroff_tb,$(MUTE_POWER_OFF_FILES) $(MUTE_POWER)/top.v,+test=test_mode $(MUTE_PLUSARGS))

# Each fault is written by the first run that needs it
$(MUTE_POWER)/bad/top_clamp_open.v: mute-netlist-files
	$(call power_fault,$(MUTE_POWER)/top_merged.v,$@,--open-clamp 'u_tile3/lsb[5]')

$(MUTE_POWER)/bad/top_unmuted.v: mute-netlist-files
	$(call power_fault,$(MUTE_POWER)/top_merged.v,$@,$(MUTE_GATE_FAULT))

mute-power-off-bad: mute-power-off-bad-clamp mute-power-off-bad-unmuted

mute-power-off-bad-clamp: $(MUTE_POWER)/bad/top_clamp_open.v
	$(call power_bad,power_off_clamp_open,dem_top_poweroff_tb,$(MUTE_POWER_OFF_FILES) $<,+test=func +mute=a5,dac_lsb_ch3 unknown)

mute-power-off-bad-unmuted: $(MUTE_POWER)/bad/top_unmuted.v
	$(call power_bad,power_off_unmuted,dem_top_poweroff_tb,$(MUTE_POWER_OFF_FILES) $<,+test=func +mute=a5,muted channel 0: its tile gets)

# Four-state reset of the ECO'd top with the tile netlists inside; the tile is not changed
MUTE_RESET_FILES = $(MUTE_SIM_CELLS) $(MUTE_POWER)/tile.v $(MUTE_POWER)/probes.sv $(MUTE_TB)/dem_top_xprop_tb.sv

mute-reset: mute-netlist-files
	$(call power_bench,reset_top,dem_top_xprop_tb,$(MUTE_RESET_FILES) $(MUTE_POWER)/top.v,$(MUTE_PLUSARGS))

mute-reset-bad: mute-reset-bad-sync mute-reset-bad-unmuted

mute-reset-bad-sync: mute-netlist-files
	$(call power_fault,$(MUTE_POWER)/top_merged.v,$(MUTE_POWER)/bad/top_sync_no_reset.v,--swap-cell 'u_sclk_reset_sync.u_stage2=DFFHQNx1_ASAP7_75t_L')
	$(call power_bad,reset_top_sync_no_reset,dem_top_xprop_tb,$(MUTE_RESET_FILES) $(MUTE_POWER)/bad/top_sync_no_reset.v,+mute=a5,pmic_dem_en is)

mute-reset-bad-unmuted: $(MUTE_POWER)/bad/top_unmuted.v
	$(call power_bad,reset_top_unmuted,dem_top_xprop_tb,$(MUTE_RESET_FILES) $<,+mute=a5,muted channel 0:)

# The clamp bench on the ECO'd netlist: tiles unpowered, then the closing time with the tile
# netlists running
MUTE_CLAMP_NETLIST_FILES = $(MUTE_SIM_CELLS) $(MUTE_TB)/dem_top_clamp_tb.sv

mute-clamp-netlist: mute-clamp-netlist-func mute-clamp-netlist-close

mute-clamp-netlist-func: mute-netlist-files
	$(call power_bench,clamp_func,dem_top_clamp_tb,$(MUTE_CLAMP_NETLIST_FILES) $(MUTE_POWER)/top.v $(MUTE_TB)/dem_tile_dark.v,+test=func $(MUTE_PLUSARGS))

mute-clamp-netlist-close: mute-netlist-files
	$(call power_bench,clamp_close,dem_top_clamp_tb,$(MUTE_CLAMP_NETLIST_FILES) $(MUTE_POWER)/top.v $(MUTE_POWER)/tile.v,+test=close $(MUTE_PLUSARGS))

mute-clamp-netlist-bad: mute-clamp-netlist-bad-clamp mute-clamp-netlist-bad-unmuted

mute-clamp-netlist-bad-clamp: $(MUTE_POWER)/bad/top_clamp_open.v
	$(call power_bad,clamp_func_clamp_open,dem_top_clamp_tb,$(MUTE_CLAMP_NETLIST_FILES) $< $(MUTE_TB)/dem_tile_dark.v,+test=func +mute=a5,DAC pins of channel 3)

mute-clamp-netlist-bad-unmuted: $(MUTE_POWER)/bad/top_unmuted.v
	$(call power_bad,clamp_close_unmuted,dem_top_clamp_tb,$(MUTE_CLAMP_NETLIST_FILES) $< $(MUTE_POWER)/tile.v,+test=close +mute=a5,channel 0 (muted) pins)

# Scan shift through the 18 chains, with the lengths that the script traces in the ECO'd netlist.
# The lengths are set beside the released netlist's, where its shift has left them, and beside the
# flops that the ECO's log says it added to each chain.
define MUTE_CHAIN_LENGTHS
import re, sys
mute, released, log = sys.argv[1:4]
def lengths(path):
    return {int(chain): int(length) for chain, length in re.findall(r"\+length(\d+)=(\d+)", open(path).read())}
new = lengths(mute)
try:
    old = lengths(released)
except OSError:
    print(f"chain lengths: 16 {new[16]}, 17 {new[17]}; no released lengths in {released} to set them beside")
    sys.exit(0)
added = {int(chain): int(count) for chain, count in re.findall(r"^scan chain (\d+): (\d+) flops added", open(log).read(), re.M)}
if not added:
    print(f"chain lengths: {log} names no added flops, so only chains 0 to 15 are held to the released lengths")
wrong = 0
for chain in sorted(new):
    grown = new[chain] - old.get(chain, 0)
    if chain >= 16 or grown:
        print(f"chain {chain}: length {new[chain]}, released {old.get(chain)}, {grown:+d}; the ECO log adds {added.get(chain, '-')}")
    if (chain < 16 or added) and grown != added.get(chain, 0):
        wrong += 1
if wrong:
    sys.exit(f"chain lengths: {wrong} chains do not grow by the flops that the ECO log adds")
print("chain lengths: chains 0 to 15 as released" + (", 16 and 17 longer by the flops that the ECO log adds" if added else ""))
endef
export MUTE_CHAIN_LENGTHS

MUTE_SCAN_RUN = python3 scripts/scan_shift_top.py $(MUTE_CHECKS)/netlist.v $(TILE)/final.v --jobs $(SCAN_TOP_JOBS)
MUTE_SCAN_RELEASED ?= $(SCAN_TOP)/shift/plusargs
MUTE_ECO_LOG ?= $(MUTE)/eco.log

mute-scan-shift: $(MUTE_CHECKS)/netlist.v $(SCAN_TOP_SOURCES)
	$(call power_inputs,$(TILE)/final.v)
	@mkdir -p $(MUTE_SCAN)
	$(MUTE_SCAN_RUN) --work $(MUTE_SCAN)/shift | tee $(MUTE_SCAN)/shift.log
	python3 -c "$$MUTE_CHAIN_LENGTHS" $(MUTE_SCAN)/shift/plusargs $(MUTE_SCAN_RELEASED) $(MUTE_ECO_LOG)

mute-scan-shift-bad: $(MUTE_CHECKS)/netlist.v $(SCAN_TOP_SOURCES)
	$(call power_inputs,$(TILE)/final.v)
	@mkdir -p $(MUTE_SCAN)
	@for fault in "cut 16" "clamp 5"; do \
	    set -- $$fault; \
	    log=$(MUTE_SCAN)/shift_$$1.log; \
	    if $(MUTE_SCAN_RUN) --work $(MUTE_SCAN)/shift_$$1 --$$1 $$2 > $$log 2>&1; then \
	        cat $$log; echo "scan shift passed with a $$1 fault"; exit 1; fi; \
	    grep -q 'SCAN SHIFT FAIL' $$log || { cat $$log; echo "scan shift with a $$1 fault did not run"; exit 1; }; \
	    echo "scan shift caught the $$1 fault:"; grep -E 'tied low|chain (5|16):|SCAN' $$log; \
	done

# The same shift in the four-state simulator, on the files that mute-scan-shift leaves
mute-scan-shift-xprop: mute-scan-shift
	timeout 300 $(call SIM_FOUR_STATE,scan_shift_top_tb,scripts/scan_shift_top_tb.sv \
	    $(MUTE_SCAN)/shift/clock_gates.v $(MUTE_SCAN)/shift/cells.v $(MUTE_SCAN)/shift/netlist.v,$(MUTE_SCAN)/cache,\
	    $$(cat $(MUTE_SCAN)/shift/plusargs)) > $(MUTE_SCAN)/xprop.log 2>&1 || echo "exit status $$?" >> $(MUTE_SCAN)/xprop.log
	@grep -E '^(chain|check|SCAN)|exit status' $(MUTE_SCAN)/xprop.log
	@grep -q 'SCAN SHIFT PASS' $(MUTE_SCAN)/xprop.log && ! grep -q 'exit status' $(MUTE_SCAN)/xprop.log

# The control mutant that sign-off's bench cannot show: request set by the sclk reset makes the
# copy load the held value at the first edge after the reset, before any answer. At the top the
# clamps stay closed through the sequencer's off time, so only dem_mute alone shows it.
MUTE_FETCH_FILES = rtl/dem_sync.v $(ECO_SOURCES)/rtl/dem_mute.v tests/mutants/mute_fetch_tb.sv
MUTE_FETCH_MUTANT := $(MUTE_OWN)/mutant/dem_mute.v

.PHONY: mute-fetch-survivor mute-fetch-survivor-bad
mute-checks: mute-fetch-survivor
mute-checks-bad: mute-fetch-survivor-bad
mute-fetch-survivor mute-fetch-survivor-bad: OWN = $(MUTE_OWN)

mute-fetch-survivor: $(MUTE_TB_PATCHED)
	$(call own_bench,mute_fetch,mute_fetch_tb,$(MUTE_FETCH_FILES),)

mute-fetch-survivor-bad: $(MUTE_TB_PATCHED)
	$(call own_patch,$(ECO_SOURCES)/rtl/dem_mute.v,/if (sclk_rst) begin/{n;s/request <= 1.b0;/request <= 1'"'"'b1;/},$(MUTE_FETCH_MUTANT))
	$(call own_bad,mute_fetch_mutant,mute_fetch_tb,rtl/dem_sync.v $(MUTE_FETCH_MUTANT) tests/mutants/mute_fetch_tb.sv,,expected ff until)
