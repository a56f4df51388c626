include = "signoff/dem_tile.limits.toml"
design = "designs/dem_tile.json"

[files]
synth = "build/dem_tile/synth.v"
def = "build/dem_tile/final.def"
gds = "build/dem_tile/final.gds"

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

[power]
workload = "test=workload"
