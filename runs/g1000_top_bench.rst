1 GHz top bench counts
======================

Release 1.1 left the 1 GHz top open on four checks. The top bench fixed the
sequencer's OFF_CYCLES and SETTLE_CYCLES at 2048 and 512, the 850 MHz counts,
while the grade counts 2400 and 600 so that the PMIC keeps its 2.4 us off time
and 0.6 us settling time. The srst run expected ``pmic_dem_en`` at edge 2052
and the pmic run timed its failure in TILE_RESET from the shorter settling
count, so both failed, and gate simulation, coverage and mutants, which need
every run to pass, failed with them.

The bench now takes both counts from the macros ``BENCH_OFF_CYCLES`` and
``BENCH_SETTLE_CYCLES``, 2048 and 512 when they are not defined. The grade's
design description sets 2400 and 600, and the same description sets the RTL's
counts through ``DEM_OFF_CYCLES`` and ``DEM_SETTLE_CYCLES``. Against the bench
of release 1.0 (commit 363d899), the diff is the two macro defaults and the two
lines that read them.

Counts checked
--------------

To show that the bench checks the counts and does not merely follow them, the
grade's RTL (2400 and 600) was run once with the bench held at 2048 and 512 by
editing the description's bench macros for that run only (``signoff run
signoff/dem_top_g1000.toml --only bench``, sources of commit f948f57). The srst
and pmic runs failed, as they must, on the lines that release 1.1 saw::

    FAIL  bench        14 of 16 items passed, 103 s
      fail run/test=srst: BENCH FAIL, after: ERROR 16916000 edge 16916: pmic_dem_en
        rose after edge 2152 from the release of srst_n, expected 2052
      fail run/test=pmic: BENCH FAIL, after: ERROR 6729000 edge 6729: read 004 gives
        00000040, expected 00000041 under mask 0000004f

With the description's counts the same check gave 18 of 18, and the rows of
the grade's top left ``tb/pending``.

==========================  =====================  =====================
dem_top_g1000, RTL          bench at 2048 / 512    bench at 2400 / 600
==========================  =====================  =====================
bench runs passed           9 of 11                11 of 11
srst: ``pmic_dem_en`` rise  after edge 2152        edge 2404
pmic: STATUS after failure  0x40 (SETTLE)          0x41 (TILE_RESET)
==========================  =====================  =====================
