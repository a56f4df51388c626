# Kumamoto-DEM

Kumamoto-DEM is the spectral-shaping dynamic element matching encoder of an
eight-channel base-station transmit DAC, in ASAP7 at 850 MHz. Each channel is a
hardened tile, `dem_tile`, that turns one 16-bit sample per cycle into fifteen
unary element enables and twelve binary LSBs. It chooses the elements by a
ten-tap FIR of each element's usage error, so that the mismatch noise is
notched away from up to four carriers. Eight tiles sit under the always-on top,
`dem_top`, which holds the APB slave, the always-on coefficient store, the
power sequencer of the switched VDD_DEM rail and the output clamps. The block
moves 8 x 850 MS/s = 6.8 GS/s.

![One routed tile: the L-shaped outline with its southeast notch](doc/images/dem_tile_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`, and
integration notes, with the hand-off views, are in `doc/integration.rst`.

## Status

This is **release 1.0**, built from the sources of commit `8755d11`. Later
commits change documents only. The design is **signed off** at both levels.
`make signoff` on a fresh checkout of that commit, with an empty `build/`,
rebuilt both levels to GDS, and both whole sign-off runs gave SIGNOFF PASS
with their record rows compared. Every check of the project's own passed and
failed on its bad input as it must. `signoff run --release` then passed at
both levels on the same layouts. The figures below are from that run, and equal
those of a clean run of the earlier commit `f5858cf`, whose layout sources are
the same.

| level | whole sign-off run | verdict |
|---|---|---|
| `dem_tile` | every check, every mode at SS and FF | SIGNOFF PASS (28 passed, record included), and with `--release` SIGNOFF PASS (28 passed) |
| `dem_top` | every check, every mode at SS and FF | SIGNOFF PASS (30 passed, record included), and with `--release` SIGNOFF PASS (30 passed) |

| target | limit | measured | run |
|---|---|---|---|
| sclk, setup | 1.176 ns at SS (0.63 V, 100 C), 5% OCV, 35 ps | tile +48.1 ps, top +64.2 ps, flat +48.0 ps | whole sign-off runs, `make flat-timing` |
| hold | 0 at FF, 8 ps uncertainty | tile +5.3 ps, top +2.9 ps (shift; +12.3 ps in func), flat +5.3 ps, every mode | whole sign-off runs, `make flat-timing` |
| scan shift (tclk 10 ns), scan_en timed | 0 at SS and FF | tile setup +5,466 ps, top +397.0 ps | whole sign-off runs |
| throughput | 1 sample per cycle per tile, 8 at the top | 1.000 and 8.000 | bench runs `workload` |
| sample to enable latency | at most 8 cycles, identical in every tile | 6 cycles in every channel | top bench runs `powerup`, `workload` |
| SLVT share | at most 28% of instances | tile 7.23%, top's own cells 2.35%, design 7.00% | `make check-slvt` |
| tile utilization | 52% of the L | 52.3% (3,560 um2 in an L of 6,802 um2) | `make check-floorplan` |
| tile outline | bounding box 8,700 to 9,600 um2 | 116.640 x 77.760 um, 9,070 um2 | tile sign-off, goals |
| top die | at most 90,500 um2 | 516.564 x 170.100 um, 87,868 um2 | top sign-off, goals |
| IR drop at 1.25 x peak | 3% on VDD, VDD_DEM and VSS | VDD 0.78%, VDD_DEM 1.12%, VSS 1.35% (top and tile drops added, x 1.25) | `make ir-maps` |
| IR drop, tile share | 0.4% | 0.273% | tile sign-off |
| IR drop, top share | 2.0% | VDD 0.626%, VDD_DEM 0.633%, VSS 0.805% | top sign-off |
| clamps with VDD_DEM off | no top output or always-on flop unknown | pass on the RTL and on the final netlists | `make check-clamps`, `make power-netlist-checks` |
| tile instances | 26,000 planned, 52,000 ceiling | 26,148 placed | runs/sizing.rst |
| top instances, own | 12,000 planned, 24,000 ceiling | 10,269 placed | runs/closure.rst |
| all instances | about 220,000 | 219,453 placed | runs/sizing.rst |
| coefficient store | under 2,000 bits | 1,088 bits (L = 10) | doc/plan.rst |

The figures come from the clean run of commit `8755d11` and its release runs. `runs/signoff.csv` holds each level's recorded sign-off figures,
and `runs/closure.rst` records the runs that moved the design to ten taps.

Known limits of the checks:

- Sign-off reads the kit's DRC deck on a sample of the 10 um windows of each
  level (36 of 96 on the tile), so the whole die has not been read by the deck.
- The asynchronous assertion of the internal resets is listed as a crossing of
  scheme other with its reason, which sign-off accepts without verifying.
- Three mutants of sign-off's draw survive the benches (one at the tile, two
  at the top) because no input at that level shows them. `make
  check-mutant-proofs` stands in: an exhaustive run over every rotation for
  the two tie-break mutants, and a proof on the sequencer that hides the tile
  reset bit at the top (doc/design_review.rst).
- The power-off, reset and clamp simulations are zero-delay. The power-off
  bench drops the rail 10 ns after `pmic_dem_good` falls, the least warning
  that the integration notes allow.
- Ten taps give one wide notch over the four carriers of a set, not four
  narrow ones. The notch check holds every carrier 4 dB below the mean error
  level, a bound of our own, since the requirements give no depth.
- Flat timing judges paths between registers. Port paths touch no tile and are
  judged by the top's sign-off, because in a flat netlist the port budgets
  would count from a tile register.
- The top's Liberty view is written in func mode, and leaves out the bound on
  `pmic_dem_en`, which has no clock relation.
- CI runs no top floorplan check, because the top's floorplan needs the routed
  tile's abstract; `make signoff` runs it on the routed top.

## Building

Needed tools: the installed `signoff` command (the project's sign-off), GNU
make, Python 3, Verilator, OpenROAD, KLayout, ImageMagick, SymbiYosys with
Yices (for the mutant proofs), and the tools listed in `tools/README.rst`,
which also says which tool runs each step. Nothing is fetched from outside.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement and scan stitching with its equivalence proof and floorplan check, the top's synthesis, the early sign-off checks of both levels, the reset and clamp simulations, the notch response of the coefficients, and the floorplan check on its bad inputs |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, IR maps, the scan shift simulations, the floorplan checks, the power-off and reset simulations on the final netlists and the other own checks, each with its bad input |
| `make views` | the hand-off views of both levels under `build/views/`, each read back: LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode, and the UPF |
| `make doc-images`, `make doc-tables` | the IR maps and layout picture of the integration notes, and their notch and bump tables |
| `make tile` | the tile through GDS, abstract and timing views |
| `make top` | the top through GDS with the tiles merged |

`build/` holds every result and is never committed. A stage is redone only
when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/sim/` holds simulation models of the kit cells that the RTL instantiates |
| `model/` | cycle-accurate reference model of one tile |
| `tb/` | self-checking testbenches of both levels, and the benches of the reset, clamp and power-off simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the scripts of each block |
| `tools/` | tool settings, the synthesis script and the make include |
| `scripts/` | the project's own checks, the view and picture generators, the GDS merge and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `tests/` | bad inputs of the project's own checks, and the mutant proofs |
