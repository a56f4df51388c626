include = "signoff/dem_tile_g1000.limits.toml"
design = "designs/dem_tile_g1000.json"

[files]
synth = "build/g1000/dem_tile/synth.v"
def = "build/g1000/dem_tile/final.def"
gds = "build/g1000/dem_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dem_tile_g1000/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_tile_g1000/shift.sdc"]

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

# port budgets of the tile at 1 GHz, derived from the top's floorplan in the plan
[[timing.port]]
name = "sample"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "coef_we", "coef_addr", "coef_data", "coef_swap", "test_mode"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.4]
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
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10
