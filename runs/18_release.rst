Release 1.0
===========

Release 1.0 is commit 5d7b0fe (RTL 8a96591). ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran in a fresh clone of it, with an empty build folder, and then
``make handoff THREADS=8`` in the same checkout. The sign-off, with the release bars, gave
SIGNOFF PASS with 30 checks passed and nothing open, the record of figures compared with
``runs/signoff.csv`` included, and every one of the project's own scripts passed. The whole
``make signoff`` took 28 minutes 44 seconds on 8 threads. ``make handoff`` found every view
already built by it and took 4 seconds. The clone's working tree was still clean afterwards.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1050 s
   PASS  lvs          10 of 10 items passed, 1086 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS colusa_c2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4892 flops each shift in exactly its length
   PASS clock_insertion 0.301 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.015 ns worst difference (30% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1

Commit 5d7b0fe differs from 3179813, the commit of `sign-off of the closure
<17_closure_signoff.rst>`_, only in documents, pictures, run records and the recorded figures, so the
figures are those of that run: setup +1.030 ns at the slow corner, hold +0.338 ns and
+0.092 ns at the slow and fast corners, scan shift +2.147 ns and +0.100 ns, ``clk``
insertion 2.202 to 2.503 ns, IR drop 0.048%, 30.9 mW on the workload, 23,527 cells after
synthesis. The GDS is byte-identical to that run's (sha256 d1dbcb9b).

Hand-off views
--------------

``build/colusa_c2c/6_final.gds`` and, in ``build/colusa_c2c/views``, the LEF abstract, the
netlist, the functional Liberty models at the slow, typical and fast corners, the shift
models at the slow and fast corners, the SPEF of each corner, the constraints of both modes
written on the hand-off netlist and the pin map of 263 signal pins. The integration notes
describe each file.

The kit's whole deck
--------------------

``make full-drc THREADS=4`` ran once on this GDS, from a clone of commit ddcf72f whose GDS has
the same sha256, with the extra and density rules on. It took 73 minutes for the drc check.
The main and extra rules, 862 in all, found nothing. The density rules fail as a block
without fill must, with the same 13 rules and 90 markers as on the earlier layout (`the
kit's whole DRC deck <14_full_drc_deck.rst>`_):

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 4405 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1Fil.h: 10 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...: 25.00'
           fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...: 25.00'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - layer
     - density over the block
     - global limits
     - 800 µm windows under 25%, lowest
   * - Activ
     - 31.85%
     - 35% to 55%
     - none
   * - GatPoly
     - 25.03%
     - 15% minimum
     - no window rule
   * - Metal1
     - 25.58%
     - 35% to 60%
     - 10 of 18, 21.7%
   * - Metal2
     - 16.34%
     - 35% to 60%
     - 18 of 18, 11.7%
   * - Metal3
     - 19.83%
     - 35% to 60%
     - 18 of 18, 16.1%
   * - Metal4
     - 20.06%
     - 35% to 60%
     - 18 of 18, 13.6%
   * - Metal5
     - 16.60%
     - 35% to 60%
     - 18 of 18, 14.4%
   * - TopMetal1
     - 9.47%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 0%
     - 25% to 70%
     - no window rule

The block is released without fill, and the integration notes say what the chip's fill must
do over it (section Metal fill).

Notes of the run
----------------

Sign-off's own notes, which leave parts of some checks out, are carried into the README where
they bear on the block. The comparison of the synthesized netlist with the RTL is not a full
proof for 458 of 17,041 compare points (the lanes' back-copy pixel registers), which rest on
20,000 random cycles. The crossing of ``rst_n`` in scan shift is listed with its reason and
not verified. The sign-off corners take the kit's nominal extraction rules with 1.12 and 0.88
times the capacitance as maximum and minimum.

CI (``.ci/run`` with an empty HOME, in a fresh clone) took 6 minutes 8 seconds on commit
3179813, whose testbench, flow and checks are those of the release.
