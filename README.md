# Kumamoto-DEM

Kumamoto-DEM is the spectral-shaping dynamic element matching encoder of an
eight-channel base-station transmit DAC, in ASAP7 at 850 MHz. Each channel is a
hardened tile, `dem_tile`, that turns one 16-bit sample per cycle into fifteen
unary element enables and twelve binary LSBs. It chooses the elements by a
fourteen-tap FIR of each element's usage error, so that the mismatch noise is
notched away from up to four carriers. Eight tiles sit under the always-on top,
`dem_top`, which holds the APB slave, the always-on coefficient store, the
power sequencer of the switched VDD_DEM rail and the output clamps. The block
moves 8 x 850 MS/s = 6.8 GS/s.

![One routed tile: the L-shaped outline with its southeast notch](doc/images/dem_tile_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`, and
integration notes are in `doc/integration.rst`.

## Status

The design is **signed off**. `make signoff`, run from a clean checkout of
commit `e6d146f` in one go, rebuilt both levels to GDS, gave `SIGNOFF PASS` at
both levels, and every check of the project's own passed, each also failing on
its bad input as it must.

| level | whole sign-off run | verdict |
|---|---|---|
| `dem_tile` | every check, every mode at SS and FF | SIGNOFF PASS (28 passed, record included) |
| `dem_top` | every check, every mode at SS and FF | SIGNOFF PASS (30 passed, record included) |

| target | limit | measured | run |
|---|---|---|---|
| sclk, setup | 1.176 ns at SS (0.63 V, 100 C), 5% OCV, 35 ps | tile +37.6 ps, top +117.2 ps, every mode | whole sign-off runs |
| hold | 0 at FF, 8 ps uncertainty | tile +13.1 ps, top +8.1 ps, every mode | whole sign-off runs |
| throughput | 1 sample per cycle per tile, 8 at the top | 1.000 and 8.000 | bench runs `workload` |
| sample to enable latency | at most 8 cycles, identical in every tile | 6 cycles in every channel | top bench runs `powerup`, `workload` |
| SLVT share | at most 28% of instances | tile 11.33%, top's own cells 1.35%, design 10.75% | `make check-slvt` |
| tile utilization | 52% of the L | outline sized for 52%; 57.3% placed with taps, tree and repair | runs/tile_signoff.rst |
| IR drop at 1.25 x peak | 3% on VDD, VDD_DEM and VSS | VDD 0.83%, VDD_DEM 1.10%, VSS 1.30% (top and tile drops added, x 1.25) | `make ir-maps` |
| IR drop, tile share | 0.4% | 0.271% | tile whole sign-off |
| IR drop, top share | 2.0% | VDD 0.661%, VDD_DEM 0.613%, VSS 0.769% | top whole sign-off |
| clamps with VDD_DEM off | no top output or always-on flop unknown | pass; clamps closed 4 sclk edges after power-good falls | `make check-clamps` |
| tile instances | 26,000 planned, 52,000 ceiling | 24,372 synthesized, 28,401 placed | runs/sizing.rst |
| top instances, own | 12,000 planned, 24,000 ceiling | 9,028 synthesized, 14,031 placed | runs/top_signoff.rst |
| all instances | about 220,000 | about 241,000 placed | |
| coefficient store | under 2,000 bits | 1,472 bits (L = 14) | doc/plan.rst |

The figures come from that run and from the runs recorded in `runs/`, all on
the sources of commit `e6d146f`, and the clean run repeated them exactly. `runs/signoff.csv` holds each level's recorded sign-off figures.

The RTL was frozen at commit `ee61f49`. Later RTL changes need a reason from a
report, a review or a failing test.

Departures from the plan and known limits of the checks, also listed in
`signoff/pending`:

- The tile is placed at 57.3% of its L with taps, clock tree, port buffers and
  repair, against the 52% to which its outline is sized. The floorplan check
  takes 52% with a band of 6 points.
- The design holds about 241,000 placed instances against the plan's 220,000,
  because taps, port buffers, hold buffers and decap come on top of the
  synthesized 24,372 instances a tile.
- Sign-off reads the kit's DRC deck on a sample of the 10 um windows of each
  level (36 of 96 on the tile), so the whole die has not been read by the deck.
- The asynchronous assertion of the internal resets is listed as a crossing of
  scheme other with its reason, which sign-off accepts without verifying.
- Two mutants survive at the top: a rotation bit in one pair's priority
  subtraction that no input can show, and the reset value of one tile output
  bit that the clamps hide at the top's ports (the tile bench catches it).
- The four-state reset and clamp simulations run on the RTL, not on the
  layout netlists.
- Verilator shows no unknown values, so the top's scan shift simulation
  compares two random starts; a four-state run of the same bench passes too.

## Building

Needed tools: the installed `signoff` command (the project's sign-off), GNU
make, Python 3, Verilator, OpenROAD and KLayout, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. Nothing is
fetched from outside.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement with its equivalence proof and floorplan check, the top's synthesis, the early sign-off checks of both levels, the reset and clamp simulations, and the floorplan check on a bad input |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, IR maps, the scan shift simulations and the own checks, each with its bad input (about 35 minutes on 10 cores) |
| hand-off views | `make tile` and `make top` write the tile's abstract, GDS, Liberty at SS, TT and FF, netlist, SPEF and SDC, and the top's GDS and netlist under `build/`; `upf/dem_top.upf` is the power intent, `make ir-maps` the IR maps of each rail and `make check-clamps` the clamp simulation |
| `make tile` | the tile through GDS, abstract and timing views |
| `make top` | the top through GDS with the tiles merged |
| `make ir-top` | the early IR run of the placed top |

`build/` holds every result and is never committed. A stage is redone only
when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/sim/` holds simulation models of the kit cells that the RTL instantiates |
| `model/` | cycle-accurate reference model of one tile |
| `tb/` | self-checking testbenches of both levels, and the benches of the reset and clamp simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the scripts of each block |
| `tools/` | tool settings, the synthesis script and the make include |
| `scripts/` | the project's own checks, the GDS merge and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs of the project's own checks |
