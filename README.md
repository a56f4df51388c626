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

### Release 1.3.1, spacing at the tile edges

Release 1.3's five top layouts (`dem_top`, `dem_top_mute`, `dem_top_g1000`,
`dem_top_g1000_mute`, `dem_top_lp`) had a top-level M2 wire 15 nm from the
south rail of `u_tile4`, at (10.017, 92.311) um, under the kit's 18 nm.
Sign-off passed them. Its DRC reads the flow's deck on a sample of windows
(188 of the top's 936 windows of 10 um), and the deck's M2 and M3 spacing
rules drop gaps whose markers touch edges of 36 nm or less.

The cause was the tile's abstract. The tile's edge-row rails are centred on
its outline, so they reach 9 nm past it on M1 and M2. The vias that tie them to
the grid reach up to 23 nm past it. The tile's LEF blocked only the outline,
so the top's router kept its wire 24 nm from the box and 15 nm from the rail.
The LEF now also blocks every part of the tile's metal and cuts that lies
outside the outline, where it lies (`scripts/lef_overhang.py`, from the
tile's GDS). The top's abstracts do the same for the parts of the top that lie
outside the die.

Every top was built again, and the ECO of each grade was made again on its new
top. `dem_top_lp` again takes over the new `dem_top_mute`. The tiles go
through the same steps as before up to their abstracts, and their sign-off
figures are release 1.3's. The recovered tile's LEF is still the 850 MHz
tile's, byte for byte. At 1 GHz the top's
flow constraints now release `scan_en`'s setup on sclk into the eight tile
gates' test enables, as they already did into the tiles' pins. No sign-off
mode times that path on sclk. The record is `runs/tile_edge.rst`.

A new own check, `make check-gaps` (`scripts/metal_gaps.py`), measures
every gap between two shapes of one layer on M1 to M9 of the whole tile and
top layouts. It counts gaps at any edges and corners, and holds each to the
smallest spacing that the kit allows on that layer. `check-gaps-mute` and, with
`GRADE=lp`, `check-gaps-lp` do the same for the ECO'd and recovered tops.
`check-gaps-bad` draws four such gaps into a copy of the tile's GDS, and the
check must list all four where they were drawn. On release 1.3's layouts the
check listed the fault: 7 gaps of 15 nm on M2 at 850 MHz, and 10 at 1 GHz. On
the new layouts it finds none on any layer of any tile or top.

| configuration | build | verdict | run |
|---|---|---|---|
| `dem_top` | 850 MHz | SIGNOFF PASS (30 passed) with `--release` | whole run on the working build, record rows compared |
| `dem_top_mute` | 850 MHz | SIGNOFF PASS (31 passed) with `--release` | the same |
| `dem_top_lp` | 850 MHz, power-recovered | SIGNOFF PASS (31 passed) with `--release` | the same |
| `dem_top_g1000` | 1 GHz | SIGNOFF PASS (30 passed) with `--release` | the same |
| `dem_top_g1000_mute` | 1 GHz | SIGNOFF PASS (31 passed) with `--release` | the same |
| `dem_tile` | 850 MHz | SIGNOFF PASS (28 passed) with `--release` | the same; tile unchanged |
| `dem_tile_g1000` | 1 GHz | SIGNOFF PASS (28 passed) with `--release` | the same; tile unchanged |
| `dem_tile_lp` | 850 MHz, power-recovered | SIGNOFF PASS (29 passed) with `--release` | the same; tile unchanged |

The whole runs were made one at a time, in one build of the sources of commit
`f304483` (the documents and run records came later), from synthesis to GDS
at both grades and for the recovered tile. The record rows of the five tops
were renewed first, with `--record` and `--only` on the checks whose figures
moved, and each `--release` run then compared all of them. The three tiles
were rebuilt with only the abstract step changed. Their sign-off figures are
those of release 1.3's record, and each passed its record check. Every own
check of the five tops passed and caught its bad input (equivalence of the
final netlists, flat timing, IR maps, the reset, clamp, power-off and mute
runs, the scan shift of all 18 chains, SLVT share, floorplan, UPF and clamp
structure, views read back, metal gaps). The own checks of the tiles and
of the RTL alone (floorplan and scan shift of the tile, the four-state reset
and clamp runs on the RTL, the notch response, the mutant proofs), whose
inputs are unchanged since release 1.3, ran again for the recovered tile only
(`make GRADE=lp ... lp-tile-checks`). Release 1.3.1 has **not** had a clean `make
signoff SIGNOFF_FLAGS=--release` from an empty `build/`.

| target | limit | release 1.3 | release 1.3.1 | run |
|---|---|---|---|---|
| gaps below the kit's smallest spacing, M1 to M9, whole layouts | none | 850 MHz top 7, 1 GHz top 10 (M2, 15 nm, one wire) | none in any tile or top | `make check-gaps`, `check-gaps-mute`, `check-gaps-lp` |
| 850 MHz top, setup at SS, hold at FF, every mode | 0 | +64.2 ps, +2.9 ps | +156.5 ps, +11.4 ps | whole sign-off run |
| 850 MHz ECO'd top, setup, hold | 0 | +64.2 ps, +7.4 ps | +155.2 ps, +6.0 ps | whole sign-off run |
| 850 MHz ECO: cells added, nets rerouted; moved, removed, resized | 450, 800; 0 | 357, 572; 0 | 369, 631; 0 | sign-off frozen check |
| 850 MHz flat timing, both levels, every mode (top; ECO'd top) | 0 | setup +48.0 ps, hold +5.3 ps | setup +48.0 ps, hold +5.3 ps; the same | `make flat-timing`, `flat-timing-mute` |
| 850 MHz IR at 1.25 x peak, through the levels (top; ECO'd top) | 3% | VDD 0.82%, VDD_DEM 1.12%, VSS 1.35% (ECO'd top) | VDD 1.01%, VDD_DEM 1.12%, VSS 1.26%; VDD 1.03%, the others the same | `make ir-maps`, `ir-maps-mute` |
| 850 MHz power on the workload (top; ECO'd top) | none given | 115.41 mW; 115.46 mW | 115.40 mW; 115.47 mW | whole sign-off runs |
| `dem_top_lp` setup, hold | 0 | +63.5 ps, +7.4 ps | +155.2 ps, +6.0 ps | whole sign-off run |
| `dem_top_lp` power | at most 104.50 mW | 97.65 mW | 97.66 mW | whole sign-off run |
| `dem_top_lp` flat timing; IR at 1.25 x peak | 0; 3% | setup +46.7 ps, hold +7.5 ps; VDD 0.82%, VDD_DEM 0.99%, VSS 1.32% | setup +46.7 ps, hold +6.2 ps; VDD 1.03%, VDD_DEM 0.99%, VSS 1.23% | `make GRADE=lp BUILD=build/lp flat-timing ir-maps` |
| 1 GHz top, setup, hold | 0 | +60.9 ps, +9.0 ps | +58.0 ps, +13.7 ps | whole sign-off run |
| 1 GHz ECO'd top, setup, hold | 0 | +59.4 ps, +3.8 ps | +18.7 ps, +5.3 ps | whole sign-off run |
| 1 GHz ECO: cells added, nets rerouted; moved, removed, resized | 450, 800; 0 | 389, 633; 0 | 386, 606; 0 | sign-off frozen check |
| 1 GHz flat timing (top; ECO'd top) | 0 | setup +36.5 ps, hold +4.1 ps (ECO'd top) | setup +36.5 ps, hold +4.2 ps; the same | `make GRADE=g1000 flat-timing`, `flat-timing-mute` |
| 1 GHz IR at 1.25 x peak (top; ECO'd top) | 3% | VDD 0.97%, VDD_DEM 1.26%, VSS 1.70% (ECO'd top) | VDD 0.99%, VDD_DEM 1.26%, VSS 1.63%; VDD 1.00%, the others the same | `make GRADE=g1000 ir-maps`, `ir-maps-mute` |
| 1 GHz power (top; ECO'd top) | none given | 132.73 mW; 132.80 mW | 132.80 mW; 132.87 mW | whole sign-off runs |
| final netlists equal to the RTL (top; ECO'd top with the patched RTL) | every point | 644 of 644 | 644 of 644 at both grades; a changed gate refuted | `make equiv-final`, `equiv-final-mute` |

Open in release 1.3.1:

- Sign-off's DRC check (tool): it reads the flow's deck on 188 of the top's
  936 windows of 10 um, and the deck's M2 and M3 spacing rules leave out gaps
  whose markers touch edges of 36 nm or less. Sign-off could not show this
  release's fault. The own gap check stands in for gaps below each layer's
  smallest spacing over the whole layouts. The deck's other rules are applied
  only in sign-off's windows. This includes its larger spacings for short
  edges (25 to 31 nm on M2 and M3). No pending row is kept, because sign-off's
  DRC passes on the mended layouts. Sign-off asks for a row with nothing
  failing under it to be removed.
- The 1 GHz ECO'd top keeps +18.7 ps of setup at sign-off, against +59.4 ps in
  release 1.3. The ECO stage itself ended at +4.2 ps on the router's own
  timing.
- The 1 GHz flow constraints release `scan_en`'s setup on sclk into the tile
  gates. The argument for that is the modes' case analysis, as written in
  `constraints/dem_top_g1000/flow.sdc`; no bench asserts it.
- Release 1.3's open items below still stand.

### Release 1.3, power recovery

Release 1.3.1 above replaces this release's five top layouts; the figures of
this section are release 1.3's. Release 1.3 takes back power that the 850 MHz
tile's implementation spent,
with the released RTL, pins, outline and constraints. The recovered tile,
`dem_tile_lp`, is built by `make GRADE=lp BUILD=build/lp` into `build/lp/`,
with its own flow settings in `flow/grade_lp.tcl`: synthesis and layout priced
on the power of the tile bench's workload, the compare array placed freely at
density 0.75, and RVT flops where 60 ps of setup slack allow. Its abstract is
the released `dem_tile.lef` byte for byte, so `dem_top_lp` is the release 1.2
top with channel mute (`dem_top_mute`), netlist, DEF and database unchanged,
over eight recovered tiles. The breakdown, the attempts and what was not
tried are in `runs/power.rst`; the integration notes have a section
Low-power build.

![The recovered tile, routed](doc/images/lp/dem_tile_lp_routed.png)

| configuration | build | verdict | run |
|---|---|---|---|
| `dem_tile_lp` | 850 MHz, power-recovered | SIGNOFF PASS (29 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_top_lp` | 850 MHz, power-recovered | SIGNOFF PASS (31 passed) with `--release` | the same |
| `dem_tile` | 850 MHz | SIGNOFF PASS (28 passed) with `--release` | the same |
| `dem_top` | 850 MHz | SIGNOFF PASS (30 passed) with `--release` | the same |
| `dem_top_mute` | 850 MHz | SIGNOFF PASS (31 passed) with `--release` | the same |
| `dem_tile_g1000` | 1 GHz | SIGNOFF PASS (28 passed) with `--release` | the same |
| `dem_top_g1000` | 1 GHz | SIGNOFF PASS (30 passed) with `--release` | the same |
| `dem_top_g1000_mute` | 1 GHz | SIGNOFF PASS (31 passed) with `--release` | the same |

Release 1.3 was built from the sources of commit `2714d22` and is **signed
off**: `make signoff SIGNOFF_FLAGS=--release` on a fresh checkout of that
commit, with an empty `build/`, rebuilt both grades and the recovered tile
from synthesis to GDS, made the ECO on each grade's released top, took the
850 MHz ECO'd top over for `dem_top_lp`, and ran `signoff run --release` on
each of the eight configurations in a run of its own, each with its record
rows compared. After each grade's sign-off runs, and after those of the
recovered tile and its top, it ran every own check of that build, each also on
its bad input, and all of them passed or caught their bad inputs. The run
started on 2026-12-25 at 21:08 UTC and took 334 minutes. While its 850 MHz
grade ran, make built the 1 GHz tile and top (`make GRADE=g1000
BUILD=build/g1000 tile top`) and the recovered tile (`make GRADE=lp
BUILD=build/lp RELEASE_BUILD=build tile`) in the same checkout, each in its
own build folder, and the run found them up to date. No two sign-off runs
overlapped.

The final netlists and DEFs of the six released configurations came out as
the same files as in the clean run of release 1.2, both grades, tiles, tops
and ECO'd tops, and so did the released abstracts; their GDS have the same
content (`scripts/gds_same.py`, which leaves the header dates out). The
recovered tile's synthesized and final netlists, DEF and abstract are the same
files as in the working build whose first whole runs recorded its figures, and
its GDS has the same content. Every figure in the eight sign-off reports
equals that of the earlier runs (release 1.2's clean run, and the working
build's `--release` runs of `dem_tile_lp` and `dem_top_lp`), but for the
bench's run time. The figures below come from the clean run.

| target | limit | release 1.2 | recovered | run |
|---|---|---|---|---|
| tile power on the workload | at most 12.70 mW | 14.109 mW | 11.883 mW (-15.8%) | whole sign-off runs |
| top power with its tiles | at most 104.50 mW | 115.46 mW | 97.65 mW (-15.4%) | whole sign-off runs |
| tile setup at SS, func and shift | at least +23.5 ps | +48.1 ps | +47.1 ps | whole sign-off run, goal |
| tile hold at FF | 0 | +5.3 ps | +5.6 ps | whole sign-off run |
| tile share of the L | 52% (51 to 53%) | 52.3% | 51.5% | `make GRADE=lp BUILD=build/lp check-floorplan` |
| tile IR share | 0.4% | 0.273% | 0.311% | whole sign-off run |
| SLVT share | at most 28% | tile 7.23%, design 6.99% | tile 2.71%, design 2.69% | `make GRADE=lp BUILD=build/lp check-slvt-lp` |
| ports, pins, pin order, outline | the released tile's | | unchanged | sign-off frozen check, `check-pins`, `check-abstract-lp` |
| final netlist equal to the released RTL | every point | 63 of 63 | 63 of 63 | `make GRADE=lp BUILD=build/lp equiv-final-tile` |
| scan shift, both chains | as released | pass | pass | `make GRADE=lp BUILD=build/lp scan-shift-tile` |
| top setup at SS, hold at FF, every mode | 0 | +64.2 ps, +7.4 ps | +63.5 ps, +7.4 ps | whole sign-off runs |
| flat timing, both levels, every mode | 0 | setup +48.0 ps, hold +5.3 ps | setup +46.7 ps, hold +7.5 ps | `make GRADE=lp BUILD=build/lp flat-timing` |
| IR drop at 1.25 x peak, through the levels | 3% | VDD 0.82%, VDD_DEM 1.12%, VSS 1.35% | VDD 0.82%, VDD_DEM 0.99%, VSS 1.32% | `make GRADE=lp BUILD=build/lp ir-maps` |
| top's own layout | that of `dem_top_mute` | | 0 cells moved, added or resized, 0 nets rerouted; netlist, DEF and database the same files | sign-off frozen check, `check-abstract-lp` |
| clamps, reset, power-off, scan shift of 18 chains, with the recovered tile netlists | as released | pass | pass, each bad input caught | `make GRADE=lp BUILD=build/lp lp-top-checks` |
| top's equivalence with the patched RTL | every point | 644 of 644 | the same netlist and proof, 644 of 644 | `make GRADE=lp BUILD=build/lp equiv-final-lp` |
| all instances | about 220,000 | 219,810 | 214,090 (tile 25,433, top's own 10,626) | `check-slvt-lp` |

The recovered tile's own checks are the floorplan check, the pins against the
released tile's, the final netlist's equivalence with the released RTL (a
changed gate refuted), the scan shift through both chains (a cut chain
caught) and the SLVT share. The top's own checks run with the recovered tile
netlists: flat timing in all six mode and corner points (a 600 ps sclk
caught), the IR maps (a 25 mV drop caught), the clamp, reset and power-off
runs and the scan shift of all 18 chains, the UPF and clamp structure, the
abstract identity (a moved pin caught), and the equivalence by the ECO'd
top's proof (a changed gate caught). The hand-off views of both levels are
under `build/views/dem_tile_lp/` and `build/views/dem_top_lp/`, each read
back.

A dry run of `bash .ci/run` in a clean clone of commit `2924104` with an empty
HOME passed 25 of 25 steps in 16 minutes (release 1.2: 31 minutes), with the
steps now in three lanes side by side and the recovered tile's placement,
early checks and pin check added. A second dry run, of commit `c2bd07e`, passed
25 of 25 in 17 minutes beside a whole sign-off run of `dem_top_lp`.

Open in release 1.3:

- The floorplan band sets the synthesis: the longest search at a power weight
  of 0.4 gave the least area and power (2,943 um2, 7.94 mW by the estimate) but
  routed to 49.3% of the L, under the band, so weight 2 (51.5%) was taken.
- The recovered tile's IR share rose from 0.273% to 0.311% of the supply, under
  its 0.4%, as the same current flows in a denser compare array.
- The lp flow at density 0.80 overflowed the global routes or pushed clock
  slews past the flow's 60 ps in some runs, so 0.75 was taken; a change to the
  netlist may need the clock tree settings looked at again.
- The top's frozen check starts from the DEF that the ECO'd top's own sign-off
  run wrote, since sign-off refuses the final DEF itself, which is this top's
  DEF byte for byte; the run folder of `dem_top_mute` must exist, so
  `dem_top_lp` is signed off only after `dem_top_mute` in the same build.
- The top's equivalence is the ECO'd top's proof, taken over because the
  netlist is the same file and every input of that proof is unchanged; it is
  not run again.
- Sign-off's power check counts activity without cell delays, so glitch power
  is left out of every figure above.

### Release 1.2

Release 1.2 is the channel mute (`CHAN_MUTE` at 0x018, specified in
`doc/mute.rst`) made as a functional ECO on both released tops, with two new
sign-off configurations, `dem_top_mute` (850 MHz) and `dem_top_g1000_mute`
(1 GHz). The released design is not edited: the RTL and bench changes are
patches in `eco/`, which make applies to copies in `build/eco/`, and the ECO
stage (`flow/dem_top/mute.tcl`) works on each grade's released final top,
which make rebuilds from the released sources. The tiles are not rebuilt.

| configuration | grade | verdict | run |
|---|---|---|---|
| `dem_top_mute` | 850 MHz | SIGNOFF PASS (31 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_top_g1000_mute` | 1 GHz | SIGNOFF PASS (31 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_tile` | 850 MHz | SIGNOFF PASS (28 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_top` | 850 MHz | SIGNOFF PASS (30 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_tile_g1000` | 1 GHz | SIGNOFF PASS (28 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |
| `dem_top_g1000` | 1 GHz | SIGNOFF PASS (30 passed) with `--release` | clean `make signoff SIGNOFF_FLAGS=--release`, record rows compared |

Release 1.2 was built from the sources of commit `c48170d` and is **signed
off**: `make signoff SIGNOFF_FLAGS=--release` on a fresh checkout of that
commit, with an empty `build/`, rebuilt both grades from synthesis to GDS,
made the ECO on each grade's released top, ran `signoff run --release` on each
of the six configurations in a run of its own, each with its record rows
compared, and ran every check of the project's own at both grades, each also
on its bad input, those of the ECO'd tops included. All of them passed, in
268 minutes (`runs/mute.rst`, section Clean build). The six verdicts in
the table above are those of that run. The final netlists and DEFs of the four
released configurations are the same files as in release 1.1.1, and their GDS
differ from those only in the dates in the headers; since release 1.1.1 no
released source has changed (`git diff --diff-filter=MD 29ae15c -- rtl
'tb/*.sv' 'tb/*.v' model upf tools flow constraints designs
signoff/dem_tile*.toml signoff/dem_top.toml signoff/dem_top_g1000.toml`
lists no file). The figures below come from the same run; the ECO'd tops'
netlists, DEFs and GDS there equal, but for those dates, those of the working
build of commit `b21de5e` on which the ECO was developed. A first clean run,
of commit `da64ace`, stopped at the 850 MHz ECO'd top's sign-off, because
make had not yet written the patched bench that the run reads; `c48170d`
makes that sign-off wait for it and changes nothing else.

| target of the ECO | limit | 850 MHz | 1 GHz | run |
|---|---|---|---|---|
| start cells moved, removed, resized | 0 | 0, 0, 0 | 0, 0, 0 | sign-off frozen check and goals |
| ports, pins, pin order, outline | unchanged | unchanged | unchanged | sign-off frozen check |
| cells added (fill and decap not counted) | at most 450 | 357 | 389 | sign-off frozen figures |
| nets rerouted | at most 800 | 572 | 633 | sign-off frozen figures |
| fill and decap cells removed for room | none given | 368 | 377 | ECO stage log |
| mute latency, write to first zeroed sample | Tp + 3 Ts < Z - W <= 8 Tp + 13 Ts | 13.592 to 63.784 ns, window (13.528, 95.288] | 13.200 to 63.200 ns, window (13.000, 93.000] | bench run `mute`, sign-off goals |
| setup, every mode at SS | 0 | +64.2 ps | +59.4 ps | whole sign-off runs |
| hold, every mode at FF | 0 | +7.4 ps (shift; +9.9 ps in func) | +3.8 ps (shift; +11.6 ps in func) | whole sign-off runs |
| flat timing, both levels, every mode | 0 | setup +48.0 ps, hold +5.3 ps | setup +36.5 ps, hold +4.1 ps | `make flat-timing-mute` |
| IR drop at 1.25 x peak, through the levels | 3% | VDD 0.82%, VDD_DEM 1.12%, VSS 1.35% | VDD 0.97%, VDD_DEM 1.26%, VSS 1.70% | `make ir-maps-mute` |
| IR drop, top share | 2.0% | VDD 0.655%, VDD_DEM 0.633%, VSS 0.805% | VDD 0.774%, VDD_DEM 0.700%, VSS 1.052% | whole sign-off runs |
| SLVT share | at most 28% | tile 7.23%, top 2.34%, design 6.99% | tile 16.42%, top 1.93%, design 15.72% | `make check-slvt-mute` |
| no unknown with VDD_DEM off, clamps, reset, scan shift | as released | pass, channels muted | pass, channels muted | `make mute-checks`, each bad input caught by `make mute-checks-bad` |
| equivalence with the patched RTL | every point proved | 644 of 644; the released netlist refuted | 644 of 644; the released netlist refuted | `make equiv-final-mute`, `make equiv-final-mute-bad` |
| coverage, mutants | 90% of lines and branches; mutants 85%, control 70% | lines 99.1%, branches 99.2%; mutants 93.3%, control 95.0% | lines 99.1%, branches 99.2%; mutants 93.3%, control 95.0% | whole sign-off runs |
| power at the workload | none given | 115.46 mW (released 115.41) | 132.80 mW (released 132.73) | whole sign-off runs |

![The 850 MHz top after the ECO, new cells in red](doc/images/mute/dem_top_mute.png)

The ECO's run record is `runs/mute.rst`; the pictures are drawn by `make
mute-doc-images`. A dry run of `bash .ci/run` in a clean clone of commit
`ce1ddbc` with an empty HOME passed 22 of 22 steps in 31 minutes.

Open in release 1.2, besides the known limits listed below:

- The bench cannot see the latency after `presetn` alone at the pins, because
  `presetn` also clears POWER_REQ and the clamps close first. It checks the
  register and the next power-up instead.
- The latency window allows a fourth edge per synchronizer for
  metastability, so the bench would pass one extra synchronizer stage; the
  simulated worst case is 6 Tp + 10 Ts (71.8 ns at 850 MHz), and the largest
  value seen was 63.8 ns.
- The top bench runs in two states, so its own checks for unknown pins with
  the tiles off see none. The four-state runs on the ECO'd netlists
  (`make mute-checks`) judge unknowns.
- One control mutant of the mute survives the top bench (the reset value of
  `request`), because the clamps hide it at the pins.
  `tests/mutants/mute_fetch_tb.sv` shows it on `dem_mute` alone.
- Sign-off's frozen check does not count fill and decap. The ECO stage log
  gives the 368 and 377 fill and decap cells that it took out.

### Release 1.1.1

Release 1.1.1 was built from the sources of commit `29ae15c`. Both grades were
**signed off** then: `make signoff SIGNOFF_FLAGS=--release` on a fresh checkout of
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
| `bash .ci/run` | the landing checks, in three lanes side by side: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement and scan stitching with its equivalence proof and floorplan check, the top's synthesis, the early sign-off checks of both levels, the reset and clamp simulations, the notch response of the coefficients, and the floorplan check on its bad inputs; for the 1 GHz grade the function of both levels, the tile's flow through global placement, the top's synthesis and the early checks; for the channel mute the patched sources, the patched top's design and bench at both grades, and the synthesis of the patched RTL and of the patch logic; for the power-recovered tile its flow through global placement with the equivalence proof and floorplan check, its early sign-off checks and its pins against the released tile's |
| `make signoff` | (with `SIGNOFF_FLAGS=--release` for a release) both grades, one after the other, and then the power-recovered tile and its top: both levels from a clean checkout to GDS, then the channel-mute ECO on each top, the whole sign-off of each of the three configurations of a grade, then flat timing, IR maps, the scan shift simulations, the floorplan checks, the equivalence proofs of the final netlists, the power-off, reset and clamp simulations on the final netlists, the metal gap check and the other own checks, each with its bad input |
| `make eco-mute`, `make mute` | the channel-mute ECO on the grade's released top: the patched sources in `build/eco/`, the patched RTL's synthesis (the equivalence reference), the patch logic, the ECO stage, GDS with the tiles merged and the picture, in `build/dem_top_mute/` |
| `make views-mute`, `make mute-checks`, `make equiv-final-mute` | the ECO'd top's hand-off views under `build/views/dem_top_mute/`, each read back; its netlist checks with channels muted (`mute-checks-bad` their bad inputs); its equivalence with the patched RTL (`equiv-final-mute-bad` refutes the released netlist) |
| `make GRADE=g1000 TARGET` | any target below for the 1 GHz grade, in `build/g1000/` |
| `make GRADE=lp BUILD=build/lp TARGET` | the power-recovered tile: `tile`, `signoff-tile-lp`, `top-lp`, `signoff-top-lp`, `lp-tile-checks`, `lp-top-checks`, `views-lp`, or `signoff-lp` for all of it; `power-breakdown POWER_RUN=build/signoff/NAME` breaks a sign-off run's power down by unit, cell class and layer |
| `make views` | the hand-off views of both levels under `build/views/`, each read back: LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode, and the UPF |
| `make check-gaps`, `make check-gaps-mute` | every gap between two shapes of one metal layer on M1 to M9 of the whole tile and top layouts (the ECO'd top's), against the smallest spacing that the kit allows on that layer; `check-gaps-bad` its bad input, `GRADE=lp ... check-gaps-lp` the recovered tile and its top |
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
| `eco/` | the channel-mute ECO's changes to the RTL and the benches, as patches that make applies to copies in `build/eco/` |
| `constraints/` | SDC by level and mode, with `_g1000` folders for the 1 GHz grade |
| `flow/` | the Tcl flow library, the scripts of each block, and each build's settings (`grade.tcl`, `grade_g1000.tcl`, and `grade_lp.tcl` for the power-recovered tile) |
| `tools/` | tool settings, the synthesis script and the make include |
| `scripts/` | the project's own checks, the view and picture generators, the GDS merge and the CI script |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `designs/` | design descriptions for sign-off |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records; `runs/probe/` the configurations that timed the released layouts at 1 GHz; `runs/power/` the power breakdowns that `scripts/power_breakdown.py` wrote |
| `tests/` | bad inputs of the project's own checks, the mutant proofs, and the test of the channel mute's fetch that shows the one mutant the top bench cannot |
