# dem_tile_lp: the 850 MHz channel tile after power recovery, with the limits of dem_tile, ASAP7
kind = "block"
kit = "asap7"

# ceiling: twice the tile's planned 26,000 instances
cells = 52000

# 3% of the supply at 1.25 times the peak workload is 2.4% at the workload's own power;
# the tile's share, fed at its own pins, with the rest left to the top
[limits]
ir_drop_pct = 0.4

# tile signals route on M1 to M6
[routing]
top_layer = "M6"

# sample clock, functional mode
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# test clock on the tile's sclk port, scan shift mode
[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# one sample per cycle per channel, from the bench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# outline frozen with the RTL: the bounding box of the L that holds the placed tile at 52%
# (about 9,070 um2 at ten taps), within the rounding of rows and sites and the taps' spread
[[goal]]
figure = "die_area_um2"
min = 8700
max = 9600

# power recovery: at most 90% of the released tile's 14.11 mW on the same workload
[[goal]]
figure = "power_mw"
max = 12.70
