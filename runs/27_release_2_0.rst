Release 2.0
===========

Release 2.0 is commit 5a01081. A clean clone of it, with an empty build folder, ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It took 39 minutes 57 seconds and exited 0. It built the design from the RTL to GDS and the
hand-off views, ran the whole sign-off with the release bars, the memory test's power case
on the final layout and the own check on the placed database, and every one of the
project's own scripts.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=86.556
   SIGNOFF PARTIAL colusa_c2c_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.182% VSS, 75.90 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5272 flops each shift in exactly its length
   PASS clock_insertion 0.361 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.010 ns worst difference (20% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_pins.csv
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv

The sign-off compared its figures with ``runs/signoff.csv``, which the recording run on
commit 7d58219 wrote (run record *Sign-off of release 2.0*), and every figure lay within the
bar. The GDS is byte-identical to that run's (sha256 31326d84…), so the figures of that
record hold for this release, and the pin map that ``make handoff`` wrote is byte-identical
to the released map below its comment line. The memory test's power case on the final
layout ran with ``--only power,ir``, so its verdict reads PARTIAL with both checks passed.

The pending list holds one row of the project's own, the memory test's power and drop on
the placed database, which sign-off's checks cannot read (``signoff/pending``). The
release verdict did not count it, and ``make power-mbist-placed`` judged the case at the
same 3% per rail.

Not run with the release: the kit's density rules (``make full-drc``), which stay out of
``make signoff``, and an ATPG, for which no pattern set exists.

CI (``.ci/run``, empty HOME) passed on a fresh clone of commit 63030d7, whose changes after
5a01081 are documents and run records only, in 7 minutes 45 seconds, while the release
run's last own checks shared the machine.
