# dem_top_lp: the 850 MHz top of release 1.2 over eight power-recovered tiles, with the limits of dem_top, ASAP7
kind = "block"
kit = "asap7"

# ceiling: twice the top's planned 12,000 instances of its own
cells = 24000

# the top's share of 2.4% (3% at 1.25 times the peak workload), fed at the bumps
[limits]
ir_drop_pct = 2.0

# the top routes signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# sample clock
[[timing.clock]]
name = "sclk"
modes = ["func", "tiles_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "tiles_off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# test clock, scan shift mode
[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# samples from the digital upconverter
[[timing.port]]
name = "sample_ch*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"

# element enables and LSBs to the DAC channels
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "prdata", "pready", "pslverr"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# eight channels, one sample per cycle each, from the bench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# outline frozen with the RTL: four tile pitches and the end margins by four bump rows,
# about 517 x 170 um with the tile above
[[goal]]
figure = "die_area_um2"
max = 90500

# power recovery: the released 115.46 mW less eight times the tile's recovered 1.41 mW, on the
# same workload
[[goal]]
figure = "power_mw"
max = 104.50
