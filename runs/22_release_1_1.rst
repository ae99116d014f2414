Release 1.1
===========

Release 1.1 is commit 19ddd0d: release 1.0 with ECO 1 (GAIN resets to 7, ID reads revision
2). ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a clean clone of 19ddd0d
with an empty build folder, as a user of the block would run it. It rebuilt release 1.0
from the RTL, signed it off, then synthesized the patched sources, derived the patch,
applied it to release 1.0's final database and signed that off with
``signoff/colusa_c2c_eco.toml``. It took 45 minutes 16 seconds and ended with exit 0.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS colusa_c2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4892 flops each shift in exactly its length
   PASS clock_insertion 0.301 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.015 ns worst difference (30% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS colusa_c2c_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4892 flops each shift in exactly its length
   PASS clock_insertion 0.301 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.015 ns worst difference (30% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 265 LEF pins and 263 pin map rows equal release 1.0's

Both sign-offs compared their figures with ``runs/signoff.csv``: release 1.0's with the
figures of *Sign-off of the closure*, and ECO 1's with those of *Sign-off of ECO 1*. With
``--release`` nothing may be open, and nothing was.

.. list-table::
   :header-rows: 1

   * - layout
     - GDS sha256
   * - release 1.0, ``build/colusa_c2c/6_final.gds``
     - d1dbcb9b2f9f4c61294c039fa4602c0c3fc96eaa62721241138ce4050deb75ce, as released
   * - release 1.1, ``build/colusa_c2c_eco/6_final.gds``
     - bd2c0327c131ea94d98d2be74c775193ca1bc8e759be877ec899eb8e121002c0, the same as in the
       recording run on 584e7d5

``make signoff`` builds the hand-off views of both releases on the way (``make handoff``):
GDS, LEF, the five Liberty models, netlist, SPEF at three corners, both modes' SDC and the
pin map, in ``build/colusa_c2c/views`` and ``build/colusa_c2c_eco/views``.

CI (``.ci/run`` with an empty HOME, in a fresh clone of 4a998a9, which differs from 19ddd0d
only in documents and run records) passed in 8 minutes 15 seconds, with the function checks
of release 1.0 and of the patched sources.

The kit's whole DRC deck
------------------------

``make eco-full-drc`` (``signoff/colusa_c2c_eco_decks.toml``, with the extra and density
rules) ran once on release 1.1's GDS, with the same sha256 as above, in 53 minutes. The
main and extra rules found nothing. The density rules fail as on release 1.0's GDS, as a
block without fill must: AFil.g, M1.j to M5.j, TM1.c and TM2.c with one marker each,
M1Fil.h with 10 and M2Fil.h to M5Fil.h with 18 each, 13 rules and 90 markers in all.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 3202 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1844.64, 461.16) in colusa_c2c
           fail rule/M1Fil.h: 10 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
