# Kumamoto-DEM

Kumamoto-DEM is the spectral-shaping dynamic element matching encoder of an
eight-channel base-station transmit DAC, in ASAP7. Each channel is a hardened
tile, `dem_tile`, that turns one 16-bit sample per cycle into fifteen unary
element enables and twelve binary LSBs. It chooses the elements by a ten-tap
FIR of each element's usage error, so that the mismatch noise is notched away
from up to four carriers. Eight tiles sit under the always-on top, `dem_top`,
which holds the APB slave, the always-on coefficient store, the power
sequencer of the switched VDD_DEM rail and the output clamps.

The block comes in two speed grades with the same outline, pins, bump map and
notch boxes: 850 MHz (6.8 GS/s over the eight channels), released as 1.0, and
1 GHz (8 GS/s), built by `make GRADE=g1000` into `build/g1000/`.

![One routed tile: the L-shaped outline with its southeast notch](doc/images/dem_tile_routed.png)

The specification is `doc/plan.rst` (section 1 GHz speed grade for the fast
grade's budgets), the ports and registers are in `doc/interface.rst`, the
design review table is `doc/design_review.rst`, and integration notes, with
the hand-off views and what differs between the grades, are in
`doc/integration.rst`.

## Status

This is **release 1.1.1**, built from the sources of commit `29ae15c`.
Later commits change documents and run records only. Both grades are
**signed off**: `make signoff SIGNOFF_FLAGS=--release` on a fresh checkout of
that commit, with an empty `build/`, rebuilt both grades from synthesis to
GDS, ran `signoff run --release` on each of the four configurations in a run
of its own, each with its record rows compared, and then every check of the
project's own at both grades, each also on its bad input. All of them passed,
in 178 minutes.

| configuration | grade | verdict of the whole sign-off run with `--release` |
|---|---|---|
| `dem_tile` | 850 MHz | SIGNOFF PASS (28 passed) |
| `dem_top` | 850 MHz | SIGNOFF PASS (30 passed) |
| `dem_tile_g1000` | 1 GHz | SIGNOFF PASS (28 passed) |
| `dem_top_g1000` | 1 GHz | SIGNOFF PASS (30 passed) |

Release 1.1 left the 1 GHz top open on four checks, because the top bench
counted the 850 MHz sequencer's 2048 and 512 sclk cycles while the grade
counts 2400 and 600, so that the PMIC keeps its 2.4 us off time and 0.6 us
settling time. The bench now takes both counts from the design description
and changes in nothing else, and its srst and pmic runs fail as they must
when the grade's RTL is run with the 850 MHz counts
(`runs/g1000_top_bench.rst`). One sequencer source serves both grades, with
the counts set by macros, and each grade's flow settings (constraint folders
and the tile's extra M6 pair) stand in `flow/grade.tcl` and
`flow/grade_g1000.tcl`, where the stage scripts read them. The 850 MHz grade
is release 1.0 as built: its netlists and floorplans came out byte for byte as
before, its record rows are unchanged, and its figures below equal those of
release 1.0.
The final netlists and DEFs of all four configurations are the same files as
in release 1.1, and every sign-off figure that both releases report is equal.

### 850 MHz (release 1.0)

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
| power at the workload | none given | tile 14.11 mW, top with its tiles 115.41 mW | whole sign-off runs |
| clamps with VDD_DEM off | no top output or always-on flop unknown | pass on the RTL and on the final netlists | `make check-clamps`, `make power-netlist-checks` |
| final netlists equal to the RTL | every compare point proved | tile 63 of 63, top 644 of 644 | `make equiv-final` |
| tile instances | 26,000 planned, 52,000 ceiling | 26,148 placed | runs/sizing.rst |
| top instances, own | 12,000 planned, 24,000 ceiling | 10,269 placed | runs/closure.rst |
| all instances | about 220,000 | 219,453 placed | runs/sizing.rst |
| coefficient store | under 2,000 bits | 1,088 bits (L = 10) | doc/plan.rst |

### 1 GHz

| target | limit | measured | run |
|---|---|---|---|
| sclk, setup | 1.000 ns at SS, 5% OCV, 35 ps | tile +37.2 ps, top +60.9 ps, flat +36.5 ps | whole sign-off runs, `make GRADE=g1000 flat-timing` |
| hold | 0 at FF, 8 ps uncertainty | tile +4.2 ps, top +9.0 ps (shift; +11.9 ps in func), flat +4.2 ps, every mode | whole sign-off runs, flat timing |
| scan shift (tclk 10 ns), scan_en timed | 0 at SS and FF | tile setup +5,557 ps, flat +8,401.8 ps | whole sign-off runs, flat timing |
| throughput | 1 sample per cycle per tile, 8 at the top | 1.000 and 8.000 | bench runs `workload` |
| sample to enable latency | at most 8 cycles, identical in every tile | 6 cycles in every channel | top bench runs `powerup`, `workload` |
| PMIC off and settling times | 2.4 us and 0.6 us | 2400 and 600 sclk cycles (2.40 us, 0.60 us); `pmic_dem_en` at edge 2404 after `srst_n` | top bench runs `srst`, `pmic`, on the RTL and the final netlists |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | lines 99.1%, branches 99.1%; mutants 93.3%, control 100% (the same survivors as at 850 MHz) | top sign-off |
| SLVT share | at most 28% of instances | tile 16.42%, top's own cells 1.94%, design 15.74% | `make GRADE=g1000 check-slvt` |
| tile utilization | 52% of the L (51 to 53%) | 51.1% (3,473 um2) | `make GRADE=g1000 check-floorplan` |
| tile outline, top die | as at 850 MHz | 116.640 x 77.760 um; 516.564 x 170.100 um | sign-off goals |
| IR drop at 1.25 x peak | 3% on VDD, VDD_DEM and VSS | VDD 0.94%, VDD_DEM 1.26%, VSS 1.70% | `make GRADE=g1000 ir-maps` |
| IR drop, tile share | 0.4% | 0.305% | tile sign-off |
| IR drop, top share | 2.0% | VDD 0.754%, VDD_DEM 0.700%, VSS 1.052% | top sign-off, `ir-maps` |
| power at the workload | none given | tile 16.22 mW, top with its tiles 132.73 mW | whole sign-off runs |
| power-off, reset, clamps at 1.000 ns | no top output or always-on flop unknown | pass on the final netlists | `make GRADE=g1000 power-netlist-checks` |
| final netlists equal to the RTL | every compare point proved | tile 63 of 63, top 644 of 644 | `make GRADE=g1000 equiv-final` |
| hold buffers | none given | tile 174, top's own 342 (850 MHz: 153 and 267) | final netlists |
| all instances | about 220,000 | 212,894 placed (tile 25,362, top's own 9,998) | `check-slvt` |

The figures come from the clean run of commit `29ae15c`, and equal those of
the runs that recorded them and of release 1.1. `runs/signoff.csv` holds each configuration's recorded sign-off
figures, `runs/g1000.rst` records the 1 GHz grade's runs, and
`runs/closure.rst` those of release 1.0.

Known limits of the checks:

- Sign-off reads the kit's DRC deck on a sample of the 10 um windows of each
  level (36 of 96 on the tile, 188 of 936 on the top), so the whole die has
  not been read by the deck.
- Sign-off's own equivalence check of the tile (`rtl`) proves all but 915 of
  its 6,555 compare points. The filter sums rest on 20,000 random cycles.
  `make equiv-final` stands in: it proves the final layout netlists of both
  levels and both grades against their RTL, with every point proved (63
  word-level points for the tile, 644 for the top with the tiles cut at their
  pins), and fails on a copy with one gate changed. At the top it runs with the
  control rule off, because three clocks meet in the clock muxes, so glitches
  on clocks and resets are not looked for there, and `scan_out` is left out at
  both levels.
- The asynchronous assertion of the internal resets is listed as a crossing of
  scheme other with its reason, which sign-off accepts without verifying.
- Three mutants of sign-off's draw survive the benches (one at the tile, two
  at the top) because no input at that level shows them. `make
  check-mutant-proofs` stands in: an exhaustive run over every rotation for
  the two tie-break mutants, and a proof on the sequencer that hides the tile
  reset bit at the top (doc/design_review.rst). The 1 GHz grade has the same
  three survivors, and the proof runs on its own sequencer counts.
- The power-off, reset and clamp simulations are zero-delay. The power-off
  bench drops the rail 10 ns after `pmic_dem_good` falls, the least warning
  that the integration notes allow. The clamp bench's shift run stays on the
  RTL, since the layout makes the DAC registers scan flops.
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
| `bash .ci/run` | the landing checks: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement and scan stitching with its equivalence proof and floorplan check, the top's synthesis, the early sign-off checks of both levels, the reset and clamp simulations, the notch response of the coefficients, and the floorplan check on its bad inputs; for the 1 GHz grade the function of both levels, the tile's flow through global placement, the top's synthesis and the early checks |
| `make signoff` | (with `SIGNOFF_FLAGS=--release` for a release) both grades, one after the other: both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, IR maps, the scan shift simulations, the floorplan checks, the equivalence proofs of the final netlists, the power-off, reset and clamp simulations on the final netlists and the other own checks, each with its bad input |
| `make GRADE=g1000 TARGET` | any target below for the 1 GHz grade, in `build/g1000/` |
| `make views` | the hand-off views of both levels under `build/views/`, each read back: LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode, and the UPF |
| `make doc-images`, `make doc-tables` | the IR maps and layout picture of the integration notes, and their notch and bump tables |
| `make tile` | the tile through GDS, abstract and timing views |
| `make top` | the top through GDS with the tiles merged |

`build/` holds every result and is never committed. A stage is redone only
when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, and `rtl/sim/` simulation models of the kit cells that the RTL instantiates; the 1 GHz grade's sequencer counts are macros that its design description sets |
| `model/` | cycle-accurate reference model of one tile |
| `tb/` | self-checking testbenches of both levels, the benches of the reset, clamp and power-off simulations, and the list of open items (`tb/pending`) |
| `constraints/` | SDC by level and mode, with `_g1000` folders for the 1 GHz grade |
| `flow/` | the Tcl flow library, the scripts of each block, and each grade's settings (`grade.tcl`, `grade_g1000.tcl`) |
| `tools/` | tool settings, the synthesis script and the make include |
| `scripts/` | the project's own checks, the view and picture generators, the GDS merge and the CI script |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `designs/` | design descriptions for sign-off |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records; `runs/probe/` the configurations that timed the released layouts at 1 GHz |
| `tests/` | bad inputs of the project's own checks, and the mutant proofs |
