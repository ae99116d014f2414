Release 5.3
===========

Release 5.3 is ECO 3 on release 5.2's final routed database (run records "ECO 3 plan" and "ECO 3
sign-off"), signed off under ``signoff/colusa_c2c_eco3.toml`` beside release 5.2 under
``signoff/colusa_c2c_low_power.toml``. Commit 070f386 carries the ECO's patches, gates, flow and
checks; against release 5.2's commit 1e8825f it changes no RTL, constraint, flow stage or
configuration of release 5.2. The runs below decided it, each from a clean clone with the locked
files beside it, at 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 070f386
     - CI, ``.ci/run`` with an empty HOME, 10 min 7 s, beside run 2
     - ``14 passed, 0 failed``, the patched copy's model tests, function checks, the drop's
       mutants and the row simulation of the patched RTL among them
   * - 2
     - 070f386
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, 75 min 24 s
     - SIGNOFF PASS for release 5.2 (30 checks) and for release 5.3 (32 checks), the memory
       test's power case and every own script on both, the layer comparison; release 5.2's GDS
       byte-identical to its release run's
   * - 3
     - 070f386
     - ``make eco-row THREADS=8`` on the development build of the recorded ECO sign-off, whose
       GDS run 2 repeats byte for byte, 13 min
     - every row check passed on release 5.3's views; every seam check failed on each faulty row
   * - 4
     - 070f386
     - ``make eco-row-sim-netlist`` and ``make eco-equivalence`` on the same build
     - the row's five runs of release 5.3 passed on eight copies of the ECO's final netlist;
       the equivalence check proved the ECO's final netlist equal to the patched RTL

Release run
-----------

A clean clone of 070f386, with an empty build folder and the locked files beside it, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty HOME. It built release 5.2 from
the RTL to GDS and its views, then the patched copy of the sources, its synthesis, the
derivation, the ECO stage on release 5.2's final database, the finishing stage and release
5.3's views, signed off release 5.2 with the release bars, its memory test's power cases and own
scripts, then release 5.3 the same way, with ``make lockstep-eco`` and the layer comparison, and
exited after 75 minutes 24 seconds with no failed target (release 5.2's release run alone: 27
minutes). Run 1 shared the machine for its first 10 minutes.

::

    SIGNOFF PASS colusa_c2c_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colusa_c2c_eco3: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       10 of 10 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       6 of 6 items passed, 213 s
    PASS  record       19 of 19 items passed, 0 s
    PASS lockstep_eco every port equal to release 5.2 in 1 of 14 runs, the others differing only where named ...
    PASS gds_layers 4 of 34 layers changed, all among Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4: 10/0 (Metal2), 30/0 (Metal3), 50/0 (Metal4), 67/0 (Metal5)

Release 5.2's GDS is byte-identical to its release run's (sha256 fa61eb08…), and release 5.3's
to the recorded ECO sign-off's layout (sha256
f567daa0cd5f91f4a7a0acaaa20bc55c08a036edb994c72f1dc0e114af698d7c). Every figure of release 5.3
equals the run record "ECO 3 sign-off": setup +0.202 ns at the slow corner, hold +0.318 and
+0.090 ns, 12.789 mW on the workload and 20.202 mW with the SRAM pins as driven, 88.28 mW in the
memory test, the clock insertion 2.187 to 2.521 ns, the Liberty check 0.009 ns, 68 nets routed
again and no cell added, removed, moved or resized. The record check compared release 5.3's 17
figures with those that the recorded ECO sign-off wrote to ``runs/signoff.csv``.

The row of eight on release 5.3's views
---------------------------------------

``make eco-row`` built the row from release 5.3's GDS, abstract and pin map and ran ``make row``
on it. The seams are release 5.2's: the seam geometry, connectivity and the kit's main DRC rules
gave release 5.2's figures (no marker within 125 µm of the seam, 6 M2.a markers at the 100 µm
window's cut, 4,096 off-grid Metal1 pins of the macros counted apart), and the seam timing with
the ECO's models gives +3.551 ns of setup at the slow corner and +0.992 ns of hold at the fast
corner with 5% OCV (release 5.2: +3.555 and +0.991 ns). The row simulation ran on the patched
RTL, where release 5.2's run without the re-arm now ends with every row of the new swath right
(13 of 13), and its lockstep run on the ECO's final netlist gave 33 of 33 rows.

The ``tool:`` rows
------------------

Both ``tool:`` rows of ``tb/pending`` were tried again with the installed sign-off command,
signoff 1.6d. A copy of ``signoff/colusa_c2c_compact_mbist.toml`` naming run 2's
``build/colusa_c2c/3_place.def`` ran ``--only power,ir`` at 4 threads and stopped as before,
``error run: extraction found no routed net`` (SIGNOFF FAIL); run 2's ``make
power-mbist-placed`` judged the case (0.346% of VDD, 81.10 mW). Run 2's power checks again
count the eight macros at 1.225 mW where their pins as driven give 8.637 mW, on both layouts.
Both rows stay, with their reasons unchanged.

Not run
-------

The kit's whole DRC deck, idle and sustained power and the configurations of earlier releases
were not run on release 5.3. The equivalence and netlist runs of run 4 were made on the ECO's
build of the development folder, whose GDS equals run 2's.
