Release 3.0
===========

Release 3.0 is the 133 MHz grade: release 2.1's function, with ECO 2 in the RTL, signed off
with ``clk`` at 7.50 ns under ``signoff/colusa_c2c_133.toml``. Three runs decided it, all
with 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 581d9f8
     - ``make signoff THREADS=8`` in the working folder: the flow from the RTL to GDS and
       views, the whole sign-off of the grade, the memory test's power cases and the own
       scripts, 38 min 48 s
     - every sign-off check passed but ``record``, which found no row for
       ``colusa_c2c_133`` in ``runs/signoff.csv`` (SIGNOFF FAIL, 29 passed); every own script
       passed; GDS sha256 654204a9…
   * - 2
     - 581d9f8
     - ``signoff run signoff/colusa_c2c_133.toml --record`` on run 1's layout, from the same
       working folder with the documents of 8daca47 not yet committed, 22 min 45 s
     - SIGNOFF PASS, 29 checks; the grade's rows of ``runs/signoff.csv`` (committed as c460cbd)
   * - 3
     - e8fa0f2
     - clean clone, empty build folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
       44 min 41 s, exit 0
     - SIGNOFF PASS with the release bars, 30 checks, record compared; every own script
       passed; GDS byte-identical to run 1's

Between runs 2 and 3 the locked ``*`` row of ``tb/pending``, which let any item of the grade
be listed while it was closed, was dropped (e8fa0f2), since nothing failed under it. The
project's own row for the memory test's power and drop on the placed database stays.

Release run
-----------

Release 3.0 is commit e8fa0f2. A clean clone of it, with an empty build folder and the
locked files beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built the
block from the RTL to GDS and its hand-off views (GDS, LEF, Liberty at the slow, typical and
fast corners, the two shift models, netlist, SPEF at each corner, both modes' constraints and
the pin map), signed it off with the release bars, ran the memory test's power case at 133.3
MHz on the final layout, the own check on the placed database and every own script, and
exited 0 after 44 minutes 41 seconds. The kit's whole DRC deck shared the machine for its
first half.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=99.011
   SIGNOFF PARTIAL colusa_c2c_133_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.252% VDD, 86.20 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5273 flops each shift in exactly its length
   PASS clock_insertion 0.318 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.012 ns worst difference (24% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_pins.csv
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv

The GDS is byte-identical to run 1's (sha256 654204a94522e9d9e44783b38749953cf7c69bb1aaf1f9ff9fba16a97ce25645),
and the path report's table equals run 1's. The memory test's power case is judged by
sign-off's power and ir checks alone (``--only``), so its verdict reads PARTIAL; both passed.
The pending list holds only the project's own row for the placed database, which the release
verdict does not count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.1 at 117.5 MHz (release 2.0 for the memory test cases)
   * - setup slack, ``func``, slow corner
     - +0.291 ns at 7.50 ns
     - +0.994 ns at 8.51 ns
   * - hold slack, slow and fast corners
     - +0.309 ns, +0.098 ns
     - +0.344 ns, +0.088 ns
   * - ``shift`` setup and hold
     - +1.440 ns, +0.098 ns
     - +1.336 ns, +0.089 ns
   * - read path (path report, sign-off's slow extraction)
     - +0.285 ns
     -
   * - crossing bound, fabric to core and core to fabric
     - +1.592 ns, +5.640 ns (7.50 ns bound)
     - +1.336 ns (8.51 ns bound)
   * - A_BIST_EN bound
     - +4.904 ns of 7.10 ns
     -
   * - ``clk`` insertion, slow corner
     - 2.190 to 2.508 ns, 0.318 ns
     - 2.166 to 2.527 ns, 0.361 ns
   * - skew at port registers, ``clk``
     - 0.141 ns
     - 0.068 ns
   * - power on the workload, during the memory test
     - 36.0 mW, 99.0 mW (72.7 mW in the SRAMs)
     - 30.8 mW, 86.6 mW
   * - static drop, workload and memory test
     - 0.060%, 0.055%; placed database 0.252% (own check)
     - 0.046%, 0.041%; 0.182%
   * - cells
     - 25,958 logic cells, 27,184 after synthesis; 37,103 placed
     - 26,006; 34,720
   * - utilization
     - 52.9% at the floorplan, 56.0% routed
     - 55.3% routed
   * - coverage, mutants
     - 99.65% of lines, 99.04% of branches; 28 of 30, 16 of 20
     - 99.65%, 99.04%; 27 of 30, 16 of 20
   * - scan, clock gating
     - 9 chains of 5,273 flops; 112 gates over 3,864 flops (73.3%)
     - the same counts
   * - Liberty against flat timing
     - 0.012 ns worst, 5,024 arcs
     - 0.010 ns
   * - memory test run
     - 12,298 cycles, 92.2 µs (bench 12,307)
     - 12,298 cycles, 104.7 µs

The spare grid is release 2.0's, with all 676 spare gates and flip-flops free. The pin
comparison found 0 differences in 263 pins.

The kit's whole deck
--------------------

``make full-drc`` ran the kit's whole deck, its extra and density rules included (862 rules),
on run 1's GDS, which the release run repeated byte for byte, in 76 minutes 25 seconds with 4
threads. The main and extra rules found nothing. The density rules of a block without fill
gave 13 rules and 88 markers, the same as on releases 2.0 and 2.1: AFil.g, M1.j to M5.j, TM1.c
and TM2.c with one marker each, M1Fil.h with 8, and M2Fil.h to M5Fil.h with 18 each. The chip's
fill must cover the block (integration notes).

The placed-database power case
------------------------------

The ``tool:`` row was tried again with this session's sign-off command (1.6d): a copy of
``signoff/colusa_c2c_133_mbist.toml`` naming ``build/colusa_c2c/3_place.def`` ran ``--only
power,ir`` and stopped as before, ``extraction found no routed net`` (SIGNOFF FAIL). The
project's ``make power-mbist-placed`` judges that case, 0.252% of VDD and 86.2 mW.

Not run
-------

``signoff/colusa_c2c.toml``, the specification's configuration at 117.5 MHz, was not run on
release 3.0's layout. Each of its bars is equal to or looser than the grade's: a longer
period, a longer crossing bound, a longer A_BIST_EN bound, a longer ``east_*`` output delay
and core-clock test ports at 4.25 ns, with the rest the same.
