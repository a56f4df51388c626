include = "signoff/dem_tile_lp.limits.toml"
# the released tile's design description: the same RTL, bench and constraints
design = "designs/dem_tile.json"

[vars]
# the build folder of the power-recovered tile (make GRADE=lp)
tile = "build/lp/dem_tile"

[files]
synth = "$tile/synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# the abstract of the released tile, so that the recovered tile drops into the released top
[frozen]
start = "build/dem_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the recovered tile replaces the released one in the released top, under the same abstract"

# the recovery keeps 2% of the sample period as setup margin at the slow corner in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0235

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0235

# modes
[[mode]]
name = "func"
sdc = ["constraints/dem_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_tile/shift.sdc"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the first global placement"

# the tile passes test_mode to no wrapper, so synthesis leaves the port unread
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every tile for the top's test control; no logic of the tile reads it"

[power]
workload = "test=workload"

# port budgets of the tile, derived from the top's floorplan in the plan
[[timing.port]]
name = "sample"
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "coef_we", "coef_addr", "coef_data", "coef_swap", "test_mode"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

# scan_en shares the scan inputs' budget in shift, where it is timed through the top's tree
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["element_en", "lsb"]
output_ns = [0.0, 0.6]
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10
