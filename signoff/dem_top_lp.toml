include = ["signoff/dem_top_lp.limits.toml", "signoff/dem_top.sources.toml"]
# the release 1.2 top with channel mute: the same RTL, bench and constraints
design = "designs/dem_top_mute.json"
# the merged GDS holds eight routed tiles, so the decks need longer than their defaults
patience = 3

[vars]
# the recovered tile (make GRADE=lp), this top's folder in that build, and the released ECO'd top
tile = "build/lp/dem_tile"
top = "build/lp/dem_top_lp"
mute = "build/dem_top_mute"

# the DEF is make's copy of the ECO'd top's, taken only while the recovered tile's abstract equals
# the released one; the GDS holds the recovered tiles
[files]
synth = "$mute/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# hardened tile: the recovered one, judged by its own sign-off run
[[macro]]
name = "dem_tile"
lef = "$tile/dem_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/dem_tile_SS.lib", typical = "$tile/dem_tile_TT.lib", fast = "$tile/dem_tile_FF.lib" }
report = "build/signoff/dem_tile_lp/report.json"

# the start: the released ECO'd top, whose layout this top keeps. Its own final.def is this top's
# DEF byte for byte, which sign-off refuses as a start, so the start is the DEF that the ECO'd
# top's sign-off run wrote from that layout.
[frozen]
start = "build/signoff/dem_top_mute/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "only the tiles change, under the released tile's abstract, so the top's layout is that of dem_top_mute"

# nothing of the top's own layout changes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the latency window of the channel mute, from the specification, as the bench measures it
[[goal]]
figure = "bench_mute_latency_min_ns"
min = 13.528

[[goal]]
figure = "bench_mute_latency_max_ns"
max = 95.288

# modes
[[mode]]
name = "func"
sdc = ["constraints/dem_top/func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/dem_top/tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_top/shift.sdc"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the first global placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pmic_dem_good"]
reason = "the board PMIC's power-good is asynchronous to both clocks"

# handshake flags between sclk and pclk, each through a two-flop dem_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.power_request", "u_cdc.grant", "u_cdc.pending", "u_cdc.status_ack", "u_cdc.status_toggle", "u_loader.busy", "u_loader.request", "u_power_seq.load_enable"]
reason = "level flags of the four-phase load handshake, the status toggle handshake and POWER_REQ, each held until the other side has seen it"

# reset synchronizers: asynchronous assertion, release on the clock
[[crossing]]
scheme = "reset"
from = ["srst_n"]
to = ["u_sclk_reset_sync.u_stage1", "u_sclk_reset_sync.u_stage2"]
reason = "srst_n is released into sclk through dem_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.u_stage1", "u_pclk_reset_sync.u_stage2"]
reason = "presetn is released into pclk through dem_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_pclk_reset_sync.u_stage2", "u_sclk_reset_sync.u_stage2"]
reason = "each domain's internal reset reaches the other domain only through the reset-seen synchronizers of dem_cdc"

# The internal resets assert at once through the synchronizers' set and reset pins and reach the
# registers' synchronous resets, as the specification asks (asynchronous assertion, synchronized
# release). Every register then enters reset within a cycle, so a late assertion edge is harmless.
[[crossing]]
scheme = "other"
from = ["presetn", "srst_n"]
reason = "asynchronous assertion of the internal resets through dem_reset_sync into the registers' synchronous resets; the release is synchronized by the reset entries above"

# held data, taken while a synchronized flag says it is stable
[[crossing]]
scheme = "qualified"
from = ["u_store.g_channel[*].g_tap[*].tap", "u_store.g_channel[*].seed"]
to = ["u_loader.coef_data"]
reason = "store words are held while the channel's grant is seen in sclk, and the loader takes them only then"

[[crossing]]
scheme = "qualified"
from = ["u_loader.channel"]
to = ["u_cdc.request_channel"]
reason = "the requested channel is held while the request is high and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_status"]
to = ["u_cdc.status"]
reason = "the STATUS word is held until the synchronized toggle shows that pclk has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_events"]
to = ["u_apb.abandoned", "u_apb.irq_status"]
reason = "load and sequencer events travel in the held status word and are taken on the synchronized toggle"

# channel mute: the request and answer of its four-phase handshake, and the held copy that the
# answer qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_mute.request", "u_mute.answer"]
reason = "level flags of the CHAN_MUTE fetch, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_mute.held"]
to = ["u_mute.mute"]
reason = "the held copy of CHAN_MUTE changes only while the answer is low, and sclk takes it when the synchronized answer rises"

# inputs and outputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pstrb[2]", "pstrb[3]",
    "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset, the upper data half and its byte strobes are not read"

[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has a field above bit 23, so those read data bits are always 0"

[power]
workload = "test=workload"

# port budgets outside the specification's list
[[timing.port]]
name = "sample_ch*"
modes = ["tiles_off", "shift"]
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dac_*"
modes = ["tiles_off", "shift"]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq"
output_ns = [0.0, 5.0]
load_ff = 5

# bounded by set_max_delay, so the port delay is zero
[[timing.port]]
name = "pmic_dem_en"
output_ns = [0.0, 0.0]
load_ff = 5

[[timing.port]]
name = ["srst_n", "pmic_dem_good", "presetn"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["sclk", "pclk", "tclk"]
driver = "BUFx2_ASAP7_75t_L"

# test ports
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.47]
load_ff = 5

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5
