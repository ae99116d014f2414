Whole sign-off after the review fixes
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 56f0dd4
(RTL 4638d2d), with an empty build folder. It holds the three RTL changes and the west-input
constraint of `layout of the review fixes <11_review_cases.rst>`_, the clock tree aimed at
2.45 ns, the testbench with the directed tests of the second reading and the reference
model with the outer-tap gradient. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the whole sign-off, recorded its figures in ``runs/signoff.csv`` and
ran the project's own scripts. The whole command took 23 minutes 54 seconds on 8 threads.
Its final DEF is byte-identical to the one in the working tree of the same commit.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 738 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 977 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  lvs          10 of 10 items passed, 1016 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colusa_c2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4889 flops each shift in exactly its length
   PASS clock_insertion 0.346 ns skew, every sink within 2.0 to 2.7 ns
   PASS check_liberty 0.016 ns worst difference (32% of its tolerance), 2418 arcs at 3 corners
   PASS check_budgets 3 judged targets met, aspect 4.000:1

.. list-table::
   :header-rows: 1

   * - figure
     - `whole sign-off of the final flow <10_final_signoff.rst>`_
     - this run
   * - setup WNS, functional, slow corner
     - +0.749 ns
     - +0.868 ns
   * - hold WNS, functional, slow and fast corners
     - +0.204 ns, +0.043 ns
     - +0.295 ns, +0.036 ns
   * - setup and hold WNS, shift, worst corners
     - +1.518 ns, +0.060 ns
     - +1.878 ns, +0.089 ns
   * - west inputs, setup at slow and hold at fast
     - +4.80 ns, +0.06 ns with a 0 ns minimum
     - +2.74 ns, +0.036 ns with a -0.5 ns minimum
   * - ``clk`` insertion at slow, routed (own script)
     - 2.070 to 2.460 ns
     - 2.089 to 2.436 ns
   * - mean clock arrival at slow, ``clk`` and ``hclk``
     - 2.46 ns, 2.33 ns
     - 2.50 ns, 2.54 ns
   * - clock skew, skew at the port registers, clock slew at typical
     - 0.19 ns, 0.09 ns, 65 ps
     - 0.19 ns, 0.11 ns, 60 ps
   * - static IR drop, fed at the chip's TopMetal2 crossings
     - 0.56 mV (0.047%)
     - 0.67 mV (0.056%)
   * - power on the workload
     - 40.6 mW
     - 41.9 mW
   * - coverage of lines and branches
     - 99.3%, 98.4%
     - 99.4%, 98.5%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - cells after synthesis, placed, registers
     - 26,864, 33,773, 4,840
     - 27,209, 34,686, 4,889
   * - utilization at the floorplan and routed
     - 52.0%, 53.8%
     - 52.1%, 54.1%

The worst hold end in the block is now a west port register (``west_count[2]``, +0.036 ns at
the fast corner), since the west inputs carry the 0.5 ns that abutted copies may differ by.
The outline is the one fixed at RTL freeze. The new registers (the queued PITCH and GAIN,
the held west count) and the delay cells on the west inputs raised the standard-cell area
at the floorplan from 514,451 to 520,214 µm².

Not run: the kit's extra and density DRC rules (``extra_rules = false``).
