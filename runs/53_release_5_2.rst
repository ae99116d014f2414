Release 5.2
===========

Release 5.2 is release 5.1's layout with the row's checks (run record "Row of eight"), signed
off under ``signoff/colusa_c2c_low_power.toml``. Commit 1e8825f carries the row's scripts, the
row simulation, the re-arm in the interface document and the integration notes' section Row of
eight; against release 5.1's commit 4d11e8d it changes no RTL, constraint, flow script or
configuration. The runs below decided it, each from a clean clone with the locked files
beside it, at 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 1e8825f
     - CI, ``.ci/run`` with an empty HOME, 9 min 48 s
     - ``10 passed, 0 failed``, the row simulation among them
   * - 2
     - 1e8825f
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, 26 min 58 s, exit 0
     - SIGNOFF PASS with the release bars, 30 checks, the goals and the record compared; every
       own script passed, the seam geometry, connectivity and timing among them; GDS
       byte-identical to release 5.1's
   * - 3
     - 1e8825f
     - sign-off's power and ir checks on run 2's placed database, 4 threads
     - SIGNOFF FAIL, ``extraction found no routed net``, as before (section The ``tool:`` rows)
   * - 4
     - 1e8825f
     - ``make row THREADS=8`` on run 2's build, 7 min 51 s, exit 0
     - every row check passed; every seam check failed on each faulty row
   * - 5
     - 9c672b5
     - CI, ``.ci/run`` with an empty HOME, 4 min 23 s
     - ``10 passed, 0 failed``; the commits from 1e8825f to 9c672b5 add the run records, this
       one among them, the documents of the release and the seam picture's script and target

Run 1 ran beside a first release run of 1e8825f, which a restart of the machine stopped in its
sign-off stage and which left no result. Runs 2 to 4 ran after the restart, run 2 with an empty
build folder.

Release run
-----------

A clean clone of 1e8825f, with an empty build folder and the locked files beside it, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty HOME. It built the block from
the RTL to GDS and its hand-off views, signed it off with the release bars, ran the memory
test's power case on the final layout, the own check on the placed database and every own
script, and exited 0 after 26 minutes 58 seconds (release 5.1's release run: 45 minutes 7
seconds, beside the kit's whole deck). The layout stages took 4 minutes to the GDS, the
extraction and the views 1 minute, the sign-off 12.5 minutes, the memory test's power case 3
minutes and the own scripts 6.5 minutes.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_row_cycles=76 ... power_mw=12.785 period_ns=7.5 setup_slack_ns=0.23629 hold_slack_ns=0.090244 ...
   SIGNOFF PASS colusa_c2c_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=88.267
   SIGNOFF PARTIAL colusa_c2c_compact_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.346% VDD, 81.10 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5794 flops each shift in exactly its length
   PASS clock_insertion 0.334 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.008 ns worst difference (16% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS power_as_driven 20.197 mW with the SRAM pins as driven, at most 32.0 mW (power check 12.785 mW, SRAM macros 1.225 mW there and 8.637 mW as driven)
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_compact_pins.csv, ...
   PASS port_access every port reached by its routed net: east 19 of 19, north 168 of 168, south 48 of 48, west 19 of 19; ...
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv
   PASS lockstep every port equal to commit f7a8a90 in 14 runs, 1279471 clk and 599746 hclk cycles
   PASS lockstep_fault the RTL with tests/lockstep/faults/west_port_head_clear.patch differs from commit f7a8a90 at the ports in 1 of 1 runs
   PASS seam_geometry 7 seams, 19 pairs each on the same layer across their full width, no other shape within its layer's spacing of a seam
   PASS seam_connectivity 19 pairs each one net across the seam, no pair touching another pair or a supply
   PASS row_timing without derate: slow setup +3.722 hold +2.549 fast setup +5.780 hold +1.057 ns, skew tolerated -3.722 to +1.057 ns, with 5% OCV: slow setup +3.555 hold +2.398 fast setup +5.708 hold +0.991 ns, skew tolerated -3.555 to +0.991 ns, models off flat by -0.004 ns at most (2% of tolerance, slow count[8] setup ocv)

The GDS is byte-identical to release 5.1's (sha256
fa61eb08adeb0fc1082c6edd078009d904a19b3710508277fa9f5f89b652034a, run record "Release 5.1"),
and every figure of the block that the run printed equals release 5.1's: power 12.785 mW in
the power check and 20.197 mW with the SRAM pins as driven, setup +0.236 ns, hold +0.090 ns,
the memory test case 88.27 mW, the placed database's drop 0.346%, the insertion window 2.187 to
2.521 ns, the Liberty check 0.008 ns, coverage 99.659% of lines, mutants 29 of 30 and 16 of
20. The three row checks in ``make signoff`` printed the figures of the run record "Row of
eight", which was made on a copy of release 5.1's release build.

The row
-------

``make row THREADS=8`` ran in the release clone after run 2, on its build. It built the row
again from that build's hand-off views (4 s) and ran every row check:

.. code-block:: text

   PASS seam_geometry 7 seams, 19 pairs each on the same layer across their full width, no other shape within its layer's spacing of a seam
   PASS seam_connectivity 19 pairs each one net across the seam, no pair touching another pair or a supply
   seam_drc: the macro RM_IHPSG13_1P_512x64_c2_bm_bist alone: 0.6 min, 1024 markers (metal1_pin_Offgrid)
   seam_drc: 100 um window: 1.3 min, 0 markers inside; within 25 um of its edges or beyond: M2.a 6; a kit macro's own: metal1_pin_Offgrid 4096
   seam_drc: 150 um window: 1.7 min, 0 markers inside; within 25 um of its edges or beyond: none; a kit macro's own: metal1_pin_Offgrid 4096
   PASS seam_drc no marker of the main rules within 125 um of the seam; ...
   PASS row_timing without derate: slow setup +3.722 hold +2.549 fast setup +5.780 hold +1.057 ns, ... with 5% OCV: slow setup +3.555 hold +2.398 fast setup +5.708 hold +0.991 ns, skew tolerated -3.555 to +0.991 ns, models off flat by -0.004 ns at most ...
   PASS row lockstep rtl east end counts agree in 33 of 33 rows, a count every 76 cycles, chain latency up to 16 cycles, 4 s
   PASS row reset rtl east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 5 s
   PASS row reset_unarmed rtl east end counts agree in 8 of 8 rows before the reset, 0 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 5 s
   PASS row lockstep netlist east end counts agree in 33 of 33 rows, a count every 76 cycles, chain latency up to 16 cycles, 7 s
   row-faults: the seam geometry check failed on the fault shift: FAIL seam_geometry 20 problems at 1 seams
   row-faults: the seam connectivity check failed on the fault shift: FAIL seam_connectivity the copies do not abut: 3386.880 against 3386.885 um
   row-faults: the seam geometry check failed on the fault moved: FAIL seam_geometry 1 problems at 1 seams
   row-faults: the seam connectivity check failed on the fault moved: FAIL seam_connectivity 1 problems at the seam
   row-faults: the seam geometry check failed on the fault short: FAIL seam_geometry 2 problems at 1 seams
   row-faults: the seam connectivity check failed on the fault short: FAIL seam_connectivity 2 problems at the seam
   PASS row-faults every seam check failed on every faulty row

``make row-picture`` then drew the seam between copies 0 and 1 from that row, in a copy of the
build,
``doc/figures/seam.png`` (integration notes, section Row of eight).

Every figure equals the run record "Row of eight"'s; only the times are shorter on this
machine at 8 threads (the seam DRC 3.6 minutes in all against 10.4 at 4 threads). The run
``reset_unarmed`` passes because it checks what the interface document says the chain shows
without the re-arm: 0 of the 13 rows of the new swath agree with the model. The faulty rows are
those of the record "Own checks on bad inputs". Of the row's files, which are not committed,
``row.gds`` has sha256 301c2a67a904be10b2a74b1d8ce3da1443d6947a338e5e10fe154dd488ab23f1 and
``row.v`` fd37364ca23b3b4996bc987a84382755c569e4ff28a494334d444cd3b60f3a05.

The ``tool:`` rows
------------------

Both ``tool:`` rows of ``tb/pending`` were tried again with the installed sign-off command,
signoff 1.6d:

* The placed database: a copy of ``signoff/colusa_c2c_compact_mbist.toml`` naming
  ``build/colusa_c2c/3_place.def`` ran ``--only power,ir`` on run 2's build and stopped as
  before, ``error run: extraction found no routed net`` (SIGNOFF FAIL). The project's
  ``make power-mbist-placed`` judged the case in run 2 (0.346% of VDD, 81.10 mW).
* The power with the SRAM pins as driven: run 2's power check again counts the eight macros at
  1.225 mW, where their pins as driven give 8.637 mW (``make power-as-driven`` in run 2).

Both rows stay, with their reasons unchanged.

Not run
-------

The kit's whole deck was not run on release 5.2, since its GDS is byte-identical to release
5.1's, on which the whole deck ran (run record "Release 5.1": main and extra rules clean,
density 12 rules with 52 markers). ``make power-idle`` and ``make power-sustained`` were not run
again for the same reason, and their figures are release 5.1's. ``signoff/colusa_c2c_133.toml``,
``signoff/colusa_c2c_compact.toml`` and ``signoff/colusa_c2c.toml`` were not run on the release's
layout; their bars are all equal or looser.
