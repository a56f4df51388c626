include = ["signoff/dem_top.limits.toml", "signoff/dem_top.sources.toml"]
design = "designs/dem_top.json"

[files]
synth = "build/dem_top/synth.v"
def = "build/dem_top/final.def"
gds = "build/dem_top/final.gds"

# hardened tile
[[macro]]
name = "dem_tile"
lef = "build/dem_tile/dem_tile.lef"
gds = "build/dem_tile/final.gds"
lib = { slow = "build/dem_tile/dem_tile_SS.lib", typical = "build/dem_tile/dem_tile_TT.lib", fast = "build/dem_tile/dem_tile_FF.lib" }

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
