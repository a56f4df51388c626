Design review
=============

The plan was reviewed against the customer's requirements before any design
work, by readers who had no part in it and who reported only faults they could
show with a failing case. Findings R1 to R9 come from the review of the first
plan. Findings S1 to S5 come from a second review of the plan. Every finding
held, and each was fixed in the Kumamoto-DEM specification and the
Kumamoto-DEM interface document, with no requirement eased. The last column
names the bench run or layout run that shows the fix. Cases G1 to G5 were
found in planning the 1 GHz grade, H1 to H3 in closing its top, E1 to E3
in planning the channel-mute ECO, and E4 in checking its first netlists.

Cases E1 to E3 shaped the channel mute, and their fixes are specified in the
Kumamoto-DEM channel mute document. The fixes leave the clamps and the test
mode as released, and no APB transfer waits longer than in the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At L = 14 stage Q's adder tree arrives at about 1,121 ps of 1,176. A
       register added inside stage Q or C would make h_3 v[n-2] or h_2 v[n-1]
       arrive one decision late, and every cost would be wrong.
     - high
     - Stages C and Q are specified as loops of two and three cycles that take
       no extra register. Stage Q registers the four sums with h_1 and h_2, so
       stage C picks its two sums with no adder (about 837 ps).
     - Tile bench run random at the chosen L. Placed timing at SS, with the
       worst stage V, C and Q paths listed in the runs/ record of the first
       tile placement.
   * - R2
     - The wake-up reload of a channel ends before pclk learns of it, so an
       APB write to h_5 of that channel lands in mid-copy. Or ``presetn``
       clears the store during the last words and the loader still swaps. The
       tile then runs a mixed bank.
     - high
     - Every load takes the store by request and grant, and store writes to
       the granted channel wait with PREADY low. The loader swaps only if it
       still sees the grant a synchronizer delay after the last word, and an
       abandoned load leaves the old active bank. A reset of either domain
       ends the grant.
     - Top bench runs store_race, srst and resets.
   * - R3
     - The sequencer's flops are on chain 16, so shifting toggles
       ``pmic_dem_en``. VDD_DEM drops in mid-shift, the tile chains lose their
       data, and with the clamps open the DAC registers and ``scan_out`` go
       unknown.
     - medium
     - ``pmic_dem_en`` is forced high in ``test_mode`` by a gate after its
       flop. The tile scan-out clamps pass only while the raw
       ``pmic_dem_good`` is high, and the DAC clamps follow S4.
     - Top bench run scanpath. The scan shift simulation through all chains,
       and the clamp simulation in ``test_mode`` with VDD_DEM off.
   * - R4
     - The LSBs are one register short of the enables, so a ramp leaves the
       tile as k[m] x 4096 + lsb[m+1].
     - medium
     - An LSB register beside V.
     - Tile bench run extremes (ramp and step). Top bench run powerup, bit
       exact in every tile.
   * - R5
     - VDD comes up with ``srst_n`` low but no sclk. The synchronous resets do
       nothing, so ``pmic_dem_en``, the clamp enables and the DAC registers are
       unknown, and the PMIC can be enabled with the clamps open.
     - medium
     - The reset synchronizers use the kit's asynchronous-reset flop, and their
       output forces ``pmic_dem_en`` low and every clamp closed through gates.
       The reset lengths are specified with the clock running.
     - The four-state simulation of the top with ``srst_n`` low and sclk
       stopped, then with sclk running.
   * - R6
     - ``pmic_dem_good`` falls during the settle count, a load or the latency
       wait, and the sequencer still opens the clamps onto a dead rail. After a
       power-down followed at once by a power-up, the old high value is taken
       as good. A clamp behind a synchronizer closes late.
     - high
     - Good is watched in every state after it was first seen, and a fall
       closes the clamps, resets and stops the tiles, ends any grant and locks
       the sequencer off. After lowering ``pmic_dem_en`` the sequencer waits
       for good low and the full off time. The reaction time and the PMIC
       warning time are specified.
     - Top bench run pmic. The clamp simulation, which measures the cycles from
       the fall to closed clamps.
   * - R7
     - A seed of 0 is a legal write and a likely reset value. A zero LFSR
       never moves, so every tie goes the same way with no error.
     - medium
     - The tile and the model load a seed of 0 as 16'hACE1, and the store's
       seed field resets to 16'hACE1.
     - Tile bench run swap (seed zero through a stretch of ties). Top bench run
       apb (seed reset value).
   * - R8
     - At about 10 mW per tile, with two VDD_DEM and two VSS bumps per tile,
       a sheet model of M8 and M9 gives 2.1 to 2.6% drop in the top against
       its first share of 1.8%.
     - high
     - VDD_DEM takes the diagonal pair of L sites and VSS the third and the
       notch site. M8 and M9 over the tiles go almost wholly to VDD_DEM and
       VSS. The split becomes 0.4% tile and 2.0% top at the peak workload, and
       an IR run on the placed top decides the spine's height.
     - The early IR run on the placed top (runs/ record). The sign-off IR check
       at both levels.
   * - R9
     - A tile pitch of about 111 um against the 50 um array leaves one bump
       column off the tiles. At the wrong origin it falls in an edge margin,
       and the far end of the spine is about 330 um from any VDD bump.
     - medium
     - The x origin puts the free column in the channel between tile columns
       1 and 2, and VDD runs on M8 over the whole die and along the spine.
     - The same early IR run, on VDD.
   * - S1
     - A load requests its grant while an APB transfer is in progress, and
       ``presetn`` alone is pulsed before the grant. The pclk side leaves reset
       waiting for busy to fall, while the sclk side, which never saw a grant,
       keeps busy high. The load does not end, and each store write holds PREADY
       low.
     - high
     - The pclk reset state is synchronized into sclk. While the loader sees
       it, it withdraws its request, ends as abandoned and clears busy. The
       minimum ``presetn`` length covers that exchange, and there is no
       automatic retry.
     - Top bench runs prst and resets.
   * - S2
     - ``srst_n`` alone clears the sequencer while POWER_REQ stays 1. The
       sequencer raises ``pmic_dem_en`` again at once, and a slow PMIC still
       shows the old good, so the tiles are clocked, loaded and unclamped on a
       dipping rail.
     - high
     - OFF_WAIT is the sequencer's reset state. It is left only once the
       synchronizer has filled, good is seen low and the full off time has
       been counted.
     - Top bench run srst, with a PMIC model that drops good slowly.
   * - S3
     - ``presetn`` during the power-up load of channel 3 abandons it. The
       tile has no old bank to keep, and the sequencer either opens the clamps
       on code 0 with no error, waits for a swap forever, or reloads the
       cleared store.
     - medium
     - The loader reports done and abandoned separately. After an abandoned
       power-up load the sequencer keeps the clamps closed in LOAD_HOLD,
       raises FAULT and LOAD_ABANDONED, and powers up again only when software
       has rewritten the store and set POWER_REQ. In the case as given,
       ``presetn`` also clears POWER_REQ, so the sequencer leaves LOAD_HOLD
       for POWER_DOWN within a few cycles and the clamps never open.
     - Top bench run abandon (``presetn`` during each power-up load, and a
       load abandoned while on, which keeps the old bank).
   * - S4
     - In ``test_mode`` all 216 DAC clamps stay closed, so the DAC registers
       capture 0 whatever the tile drives. An open wire on ``element_en[3]``
       of tile 5 gives the same scan result as a good part, and the DAC
       registers toggle in shift anyway.
     - medium
     - In ``test_mode`` the DAC clamps follow their scanned clamp-enable
       flops, gated by the raw ``pmic_dem_good``, so capture patterns test
       them open and closed.
     - Top bench run scanpath. The scan shift simulation.
   * - S5
     - The first plan delayed the bank select for taps 1 and 2 to stage C.
       At a swap, stage Q of the first new decision then mixes new taps 3 to L
       with old h_1 and h_2, and the wrong vector stays in the history.
     - high
     - All taps, h_1 + h_2 and the LFSR come from stage Q's cycle, and the
       select is not delayed between stages. The first decision with the new
       bank is the one registered three edges after the swap.
     - Tile bench run swap (swaps during traffic, bit exact against the
       model).
   * - G1
     - At 1 GHz with the 850 MHz tile budgets (500 ps outside the north
       pins), ``rst_n`` and ``coef_swap``, which fan out to every flop and
       the bank, keep 465 ps inside, and the released tile needs 484 ps.
     - high
     - The tile's budgets are derived again for 1 GHz: 400 ps outside the
       north pins (565 ps inside), 600 ps outside ``sample`` and 400 ps on
       the idle scan pins (section 1 GHz speed grade of the specification).
     - Probe of the released tile at 1.000 ns (``runs/probe``). Sign-off of
       dem_tile_g1000, check slack.
   * - G2
     - At 1.000 ns the released layouts miss setup by 135 ps in stage Q,
       73 ps in C and 72 ps in V, and by 112 ps on the top's loader path. C
       and V are closed loops, so useful skew only moves the shortfall round
       them.
     - high
     - Each stage has a budget in ps, SLVT instances and cell area. The
       grade is synthesized without RVT (68% of the released tile) and at
       high effort, within 18% SLVT and the 51 to 53% band of the L, and no
       stage is restructured.
     - Sign-off of dem_tile_g1000 and dem_top_g1000, check slack; the stage
       paths of each layout run in the run record of the 1 GHz grade.
   * - G3
     - The sequencer counts sclk cycles, so at 1 GHz OFF_CYCLES = 2048 gives
       2.05 us against the PMIC's 2.4 us, and SETTLE_CYCLES = 512 gives
       0.51 us against 0.6 us.
     - high
     - The grade counts 2400 and 600 cycles, set by the macros of the one
       sequencer module (H3).
     - Top bench runs srst and pmic on the grade's RTL and netlists, with the
       grade's counts (H1). Power-off netlist simulation at 1.000 ns on the
       grade's final netlists.
   * - G4
     - The power-off and tile reset benches fix sclk at 1.176 ns, so the
       grade's netlists are never simulated at their own period.
     - medium
     - Both benches take ``+period_ns``, and every own bench and netlist
       simulation gets the grade's period from make.
     - ``make GRADE=g1000 power-netlist-checks`` (power-off, reset, clamp
       and four-state runs at 1.000 ns on the final netlists, and their bad
       netlists).
   * - G5
     - A change made for the fast grade in a shared source would move the
       850 MHz netlists, layouts and record rows.
     - high
     - The grade has its own descriptions, constraints, configurations,
       settings and build folder, and its flow runs the shared stage scripts
       on its own constraints (H2). Where a shared source takes a grade's
       value, the 850 MHz default is the released one.
     - Sign-off of dem_tile and dem_top from the same clean build as the
       grade, with their 1.0 record rows compared.
   * - H1
     - The top bench fixes OFF_CYCLES and SETTLE_CYCLES at 2048 and 512. On
       the 1 GHz sequencer its srst run expects ``pmic_dem_en`` at edge 2052
       and sees it after edge 2152 (it rises at 2404), and its pmic run reads
       STATUS 0x40 for 0x41, because the failure meant for TILE_RESET lands
       in SETTLE. Gate simulation, coverage and mutants need those runs, so
       the grade's top cannot pass.
     - high
     - The bench takes both counts from the macros ``BENCH_OFF_CYCLES`` and
       ``BENCH_SETTLE_CYCLES``, 2048 and 512 when undefined, and everything
       that it derives from them follows. The grade's design description
       sets 2400 and 600. Nothing else in the bench changed.
     - Sign-off of dem_top_g1000, checks bench, gatesim, coverage and
       mutants. The grade's RTL with the bench at 2048 and 512 fails srst and
       pmic (run record 1 GHz top bench counts).
   * - H2
     - ``flow/g1000.tcl`` renamed ``read_sdc`` and ``pdngen`` and swapped
       constraint paths by text. A stage script did not show which SDC it
       read or that the tile grid differs between the grades, and a new stage
       that named a file by another path would have read the 850 MHz
       constraints at 1 GHz without a warning.
     - medium
     - Each grade's settings file (``flow/grade.tcl``,
       ``flow/grade_g1000.tcl``) names its constraint folders and the M6
       pair above the notch. The stage setup reads every SDC from the grade's
       folder, and the tile grid script adds the pair from the setting. No
       command is redefined, in the flow or in synthesis.
     - Floorplans of tile and top, both grades, identical to release 1.1
       before the clean build; sign-off of all four configurations from that
       build, with record rows compared.
   * - H3
     - ``rtl/g1000/dem_power_seq.v`` was a second module of the same name,
       made from the first by text substitution. A fix in one could miss the
       other, and a design read with both files would take whichever came
       last.
     - medium
     - One sequencer source. Its count parameters default to the macros
       ``DEM_OFF_CYCLES`` and ``DEM_SETTLE_CYCLES``, which the grade's
       design description defines and make passes on.
     - Both grades' top netlists identical to release 1.1 after synthesis;
       equivalence of the final netlists of both grades (``make
       equiv-final``).
   * - E1
     - Closing the clamps steps a running DAC to negative full scale.
       Channel 3 carries four carriers and CHAN_MUTE = 0x08. With its clamps
       closed, ``dac_en_ch3`` and ``dac_lsb_ch3`` are all 0, the offset-binary
       code of 16'h8000. The branch jumps by half its range, holds that level
       while muted and steps back at the unmute, and the DAC cannot tell it
       from a legal negative full-scale sample.
     - high
     - The mute forces the sample to zero at the sample register input. The
       tile encodes mid-scale with the DEM rotating, the model is fed the same
       zeros and an unmute needs no reload. The clamps are not touched.
     - Top bench run mute (muted pins against the model fed zeros).
   * - E2
     - A crossing that only a write starts loses the value at an sclk reset.
       With POWER_REQ = 1 and CHAN_MUTE = 0x04, ``srst_n`` pulses for its
       minimum of 4 sclk cycles, shorter than a pclk period. The pclk side
       misses the pulse in a third to a half of the cases, and with no write
       to follow, the sclk copy keeps its reset value. The sequencer powers up
       on its own and channel 2 goes live. A second write while ``srst_n`` is
       held low would wait with PREADY low, although APB transfers must
       complete while the sclk side is in reset.
     - high
     - The sclk side fetches the value itself after its reset, by a
       synchronized request, and mutes every channel until the answer
       arrives. Writes complete at once, and the newest value travels with
       the next answer.
     - Top bench run mute (``srst_n`` pulsed at many phases against pclk,
       writes with ``srst_n`` held low).
   * - E3
     - The plan of the ECO closed the DAC clamps in ``test_mode``, unlike the
       release. That loses the capture coverage of the 216 paths from the
       tiles to the DAC registers and fails the released scanpath run.
       Equivalence would not see it, because it holds ``test_mode`` at 0.
     - medium
     - The mute acts on the sample path only. The clamps keep their released
       logic in every mode, and the mute flops are scan flops.
     - Top bench run scanpath on the patched design. The scan shift through
       all 18 chains and the clamp simulations on the ECO'd netlists.
   * - E4
     - Found on the first ECO'd netlists. The held copy ``u_mute.held`` had no
       reset, to keep it still while sclk might load it on an answer that a
       pclk reset had just dropped. Its eight always-on flops then stayed
       unknown for about 45 ns after ``presetn``, until the first fetch, and
       the four-state reset run and both power-off runs failed at both
       grades.
     - medium
     - ``held`` is cleared at a pclk reset edge where the answer is already
       low. That edge comes a pclk period after the answer fell, longer than
       sclk needs to see the fall, and every internal pclk reset spans two
       such edges.
     - Four-state reset and power-off runs on the ECO'd netlists of both
       grades (``make mute-checks``).

Noted, not a fault
------------------

The first review counted the tile at about 26,500 instances before buffering,
and the four sums of R1 add registers, so the first synthesis will probably put
the tile above 26,000 even at L = 8. The planned size is then corrected with the
measured figures, and the outline and bump rows are derived again. This is
covered by the synthesis counts at each L tried, recorded in runs/ and in the
specification's Sizing section.

Mutants that no input shows
---------------------------

Three mutants of sign-off's draw at L = 10 survive the benches, and no input at
the level where they survive can show them. Each has a check of its own, which
``make check-mutant-proofs`` runs from tests/mutants/mutants.mk, and a bad
input that must fail (``make check-mutant-proofs-bad``).

.. list-table::
   :header-rows: 1
   :widths: 24 10 38 28

   * - Mutant
     - Level
     - Why no input shows it
     - Check
   * - rtl/dem_tiebreak.v:55, rotation bit 3 stuck at 1 in element 3's
       subtraction for pair (3, 10)
     - tile
     - The subtraction is used only while the rotation r is at most 3, and
       then gives 3 - r - 8 instead of 3 - r. Both are below element 10's
       position 10 - r, so the pair's priority bit keeps its value.
     - The real ``dem_tiebreak`` run through all 15 rotations against the
       changed subtraction: no rotation differs. Bad input: the same change
       in element 10's subtraction differs at rotations 0 to 3.
   * - rtl/dem_tiebreak.v:57, rotation bit 1 stuck at 0 in element 6's
       subtraction for pair (6, 10), in ``u_tile7``
     - top
     - The subtraction is used only while r is above 6, and then gives
       21 - r or 21 - r + 2. Element 10 comes first for r from 7 to 10
       (10 - r is smaller either way) and element 6 for r from 11 to 14
       (25 - r is larger either way).
     - The same exhaustive run. The change sits inside one tile, so what
       holds for the tile holds at the top.
   * - rtl/dem_tile.v:150, reset value of ``element_en[14]`` inverted, in
       ``u_tile4``
     - top (the tile bench catches it)
     - The value shows only after an edge at which the tile's ``rst_n`` was
       low. A DAC clamp is open only in the cycle after the sequencer was in
       ON, which it enters only from LATENCY, where the tiles' ``rst_n`` is
       already high and their clocks run. So whenever a clamp is open the
       tile's last edge had its reset released, and ``element_en`` holds a
       decision in both designs.
     - A k-induction proof on ``dem_power_seq`` with its own counts, and with
       short counts down to a cover of the clamps opening, that
       ``clamp_open`` is 0 unless the tiles' last edge had the clock enabled
       and the reset released. The tiles take ``tile_reset_n`` and the clock
       gate enable straight from the sequencer and the clamps read
       ``clamp_open``, so this holds at the DAC pins. Bad input: a sequencer
       that keeps the clamps open in POWER_DOWN fails.

The exhaustive run also compares every priority bit of the RTL with the
bench's copy of the position function, so the copy that carries the change is
checked against the design. In test mode ``scan_en`` can clock the tiles with
the sequencer's enable low, but such edges see ``rst_n`` as the sequencer holds
it, and the proof asks for the release at the edge before every open clamp.

The 1 GHz grade draws the same mutants. Its tile and top keep exactly these
survivors, and the proof's task at full counts runs on each grade's own counts
(2400 and 600 at 1 GHz).
