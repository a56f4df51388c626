# Kumamoto-DEM

Kumamoto-DEM is the spectral-shaping dynamic element matching encoder of an
eight-channel base-station transmit DAC, in ASAP7 at 850 MHz. Each channel is a
hardened tile, `dem_tile`, that turns one 16-bit sample per cycle into fifteen
unary element enables and twelve binary LSBs, choosing the elements by a
fourteen-tap FIR of each element's usage error so that the mismatch noise is
notched away from up to four carriers. Eight tiles sit under the always-on top,
`dem_top`, which holds the APB slave, the always-on coefficient store, the
power sequencer for the switched VDD_DEM rail and the output clamps. The block
moves 8 x 850 MS/s = 6.8 GS/s.

![One routed tile: the L-shaped outline with its southeast notch](doc/images/dem_tile_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and integration notes are in `doc/integration.rst`.

## Status

The design is **not signed off**. No level has a whole sign-off run yet.
The figures below come from the runs recorded in `runs/`, on commit
`@FIGURES_COMMIT@` and the work tree it was built from.

| target | limit | measured | where |
|---|---|---|---|
| sclk | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV, 35 ps | tile: +63 ps setup at SS, +8.8 ps hold at FF, routed trial | runs/tile_route_trial.rst |
| throughput | 1 sample per cycle per tile, 8 at the top | 1.000 (tile bench), 8 (top bench) | bench runs `workload` |
| sample to enable latency | at most 8 cycles, identical in every tile | 6 cycles at the top, every channel; 4 in the tile | top bench runs `powerup`, `workload` |
| SLVT share | at most 28% of instances | tile synthesis 10.8% | runs/sizing.rst |
| tile utilization | 52% of the L | outline sized for 52%; 55.7% placed with taps and repair | runs/tile_placement.rst |
| IR drop, tile share | 0.4% | 0.278% (routed trial tile) | runs/tile_route_trial.rst |
| IR drop, top share | 2.0% | VDD 0.57%, VDD_DEM 0.87%, VSS 0.69% (early estimate) | runs/top_ir_early.rst |
| tile instances | planned 26,000 (ceiling 52,000) | 24,372 synthesized, 28,095 placed | runs/sizing.rst |
| top instances, own | planned 12,000 (ceiling 24,000) | 9,014 synthesized | runs/sizing.rst |
| coefficient store | under 2,000 bits | 1,472 bits | doc/plan.rst |

Closed so far: the specification and review table, the reference model, the
RTL of both levels, the tile testbench (bit exact, mutants and coverage pass),
constraints by mode at both levels, the flow through placement at both levels,
the equivalence proof of the placed tile, and the early IR run of the top.

Open: see `signoff/pending` and `tb/pending`. Both levels still need their
whole sign-off runs, GDS, DRC and LVS, the scan shift simulation, the
project's own sign-off scripts and RTL freeze.

## Building

Needed tools: the installed `signoff` command (the project's sign-off), GNU
make, Python 3, Verilator and the tools listed in `tools/README.rst`, which
also says which tool runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): sign-off's lock, design, bench and mutant checks at both levels, the tile flow through global placement with its equivalence proof and floorplan check, the top's synthesis, the early sign-off checks at both levels |
| `make place-tile` | the tile from RTL through detailed placement, its abstract and picture |
| `make place-top` | the top's floorplan, grid and placement on the tile's abstract |
| `make ir-top` | the early IR run of the top |
| `make ci-flow` | the tile through global placement, proved equal to its RTL |

`build/` holds every result and is never committed. Stages are redone only
when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/sim/` holds simulation models of the kit cells that the RTL instantiates |
| `model/` | cycle-accurate reference model of one tile |
| `tb/` | self-checking testbenches of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the scripts of each block |
| `tools/` | tool settings, the synthesis script and the make include |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
