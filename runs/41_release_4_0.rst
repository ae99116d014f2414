Release 4.0
===========

Release 4.0 is the compact outline: release 3.0's RTL and function at the 133 MHz grade, in a
die of 3386.88 × 846.72 µm, signed off under ``signoff/colusa_c2c_compact.toml``. Three runs
decided it, all with 8 threads, and the kit's whole deck ran beside them with 4.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 1c81809
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working folder, from the
       stages that the closure runs had left, 31 min 57 s
     - SIGNOFF PASS, 29 checks, the record written (17 rows of ``colusa_c2c_compact`` in
       ``runs/signoff.csv``, committed as a5bccf1); every own script passed; GDS sha256
       361b811f…
   * - 2
     - 1c81809
     - ``make full-drc THREADS=4`` on run 1's GDS, 65 min 38 s
     - main and extra rules clean; density rules 12 rules, 60 markers
   * - 3
     - f7a8a90
     - clean clone, empty build folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
       39 min 12 s, exit 0
     - SIGNOFF PASS with the release bars, 30 checks, record compared; every own script
       passed; GDS byte-identical to run 1's

Between runs 1 and 3 the locked ``*`` row of ``tb/pending``, which let any item of the
compact outline be listed while it was closed, was dropped (f7a8a90), since nothing failed
under it. The project's own row for the memory test's power and drop on the placed database
stays.

Release run
-----------

Release 4.0 is commit f7a8a90. A clean clone of it, with an empty build folder and the
locked files beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built the
block from the RTL to GDS and its hand-off views (GDS, LEF, Liberty at the slow, typical and
fast corners, the two shift models, netlist, SPEF at each corner, both modes' constraints and
the pin map), signed it off with the release bars, ran the memory test's power case on the
final layout, the own check on the placed database and every own script, and exited 0 after
39 minutes 12 seconds. The kit's whole deck (run 2) shared the machine throughout.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=98.444
   SIGNOFF PARTIAL colusa_c2c_compact_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.205% VDD, 85.80 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5273 flops each shift in exactly its length
   PASS clock_insertion 0.323 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.011 ns worst difference (22% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_compact_pins.csv, names, edges, layers and order those of doc/colusa_c2c_pins.csv
   PASS port_access every port reached by its routed net: east 19 of 19, north 168 of 168, south 48 of 48, west 19 of 19; 9 ports that no cell reads (...)
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv

The goals check read the die area as 2,867,739 µm² against at most 2,867,740 µm². The GDS is
byte-identical to run 1's (sha256
361b811f721286b49b78f376a5e4f2d3e799eaa63dd77326e00b3ae03477eeb3), and the path report's table
equals run 1's. The memory test's power case is judged by sign-off's power and ir checks alone
(``--only``), so its verdict reads PARTIAL; both passed. The pending list holds only the
project's own row for the placed database, which the release verdict does not count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 3.0
   * - die
     - 3386.88 × 846.72 µm, 2,867,739 µm²
     - 3689.28 × 922.32 µm, 3,402,697 µm²
   * - setup slack, ``func``, slow corner
     - +0.279 ns, the read path of bank 0's north macro
     - +0.291 ns
   * - ``east_*`` output setup, slow corner
     - +0.339 ns
     - +0.842 ns
   * - hold slack, slow and fast corners
     - +0.284 ns, +0.078 ns
     - +0.309 ns, +0.098 ns
   * - ``shift`` setup and hold
     - +0.518 ns, +0.108 ns
     - +1.440 ns, +0.098 ns
   * - read path (path report, sign-off's slow extraction)
     - +0.277 ns
     - +0.285 ns
   * - crossing bound, fabric to core and core to fabric (path report)
     - +0.518 ns, +5.341 ns
     - +1.592 ns, +5.640 ns
   * - A_BIST_EN bound (path report)
     - +5.601 ns of 7.10 ns
     - +4.904 ns
   * - ``clk`` insertion, slow corner
     - 2.219 to 2.542 ns, 0.323 ns
     - 2.190 to 2.508 ns, 0.318 ns
   * - skew at port registers, ``clk`` and ``hclk``
     - 0.105 ns, 0.016 ns
     - 0.141 ns, 0.025 ns
   * - power on the workload, during the memory test
     - 35.6 mW, 98.4 mW (72.7 mW in the SRAMs)
     - 36.0 mW, 99.0 mW
   * - static drop, workload and memory test
     - 0.057% (0.68 mV), 0.058% (0.69 mV); placed database 0.205% (own check)
     - 0.060%, 0.055%; 0.252%
   * - cells
     - 25,958 logic cells, 27,184 after synthesis; 39,587 placed
     - 25,958, 27,184; 37,103
   * - utilization
     - 62.9% at the floorplan, 67.3% routed
     - 52.9%, 56.0%
   * - hold cells
     - 694, all delay cells
     - 608, 5 of them ``buf_1``
   * - spares
     - 53 groups, 689 free; farthest logic cell 130.0 µm from a group
     - 52 groups, 676 free
   * - wire length
     - 3.29 m
     - 3.14 m
   * - coverage, mutants
     - 99.65% of lines, 99.04% of branches; 28 of 30, 16 of 20 (survivors 17, 28, 90, 102, 103 and 110, as in release 3.0)
     - the same
   * - scan
     - 9 chains of 5,273 flops (647, 648, 92)
     - the same lengths
   * - Liberty against flat timing
     - 0.011 ns worst, 5,024 arcs
     - 0.012 ns
   * - memory test run
     - 12,298 cycles, 92.2 µs (bench 12,307)
     - the same

The ``shift`` setup's worst path is the crossing into ``u_regfile.cfg_chain_head``, timed
against the 7.50 ns crossing bound in both modes; release 3.0's worst ``shift`` path had
+1.440 ns. The static drop on the routed layout stayed at release 3.0's level (0.057% against 0.060%)
instead of rising by the 30% that the plan expected from four VSS feed rows; where sign-off
found the worst point was not read. The own check of the placed database, on ideal clocks and
placement estimates, fell from 0.252% to 0.205% with the memory test.

The kit's whole deck
--------------------

``make full-drc`` ran the kit's whole deck, its extra and density rules included (862 rules),
on run 1's GDS, which the release run repeated byte for byte, in 65 minutes 38 seconds with 4
threads. The main and extra rules found nothing. The density rules of a block without fill
gave 12 rules and 60 markers: AFil.g, M1.j to M5.j, TM1.c and TM2.c with one marker each,
M2Fil.h with 16, M3Fil.h with 8, M4Fil.h with 12 and M5Fil.h with 16. Release 3.0 gave 13 rules
and 88 markers over its larger die, M1Fil.h among them. The chip's fill must cover the block
(integration notes).

The placed-database power case
------------------------------

The ``tool:`` row was tried again with this session's sign-off command (1.6d): a copy of
``signoff/colusa_c2c_compact_mbist.toml`` naming ``build/colusa_c2c/3_place.def`` ran ``--only
power,ir`` and stopped as before, ``extraction found no routed net`` (SIGNOFF FAIL). The
project's ``make power-mbist-placed`` judges that case, 0.205% of VDD and 85.8 mW.

Not run
-------

``signoff/colusa_c2c_133.toml`` and ``signoff/colusa_c2c.toml``, the grade's and the
specification's configurations, were not run on release 4.0's layout. Their die-area goal
(3,402,697 µm²) is looser than the compact outline's, and each other bar is equal (the
grade's) or looser (the specification's: a longer period, crossing bound, A_BIST_EN bound and
``east_*`` output delay, and core-clock test ports at 4.25 ns).
