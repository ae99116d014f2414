Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 20214f4 (RTL
eb6671f), with an empty build folder. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the whole sign-off and recorded its figures in ``runs/signoff.csv``,
then ran the project's own scripts. The whole command took 19 minutes 42 seconds on 8
threads. The layout is the same as that of
`sign-off with the crossings listed <05_signoff_with_crossings.rst>`_: the flow gives the
same DEF from the same inputs.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 291 s
   PASS  crossings    7 of 7 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 412 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  lvs          10 of 10 items passed, 849 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colusa_c2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4840 flops each shift in exactly its length
   PASS clock_insertion 0.390 ns skew, every sink within 2.0 to 2.7 ns
   PASS check_liberty 0.013 ns worst difference (26% of its tolerance), 2418 arcs at 3 corners
   PASS check_budgets 3 judged targets met, aspect 4.000:1

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, functional, slow corner
     - +0.749 ns
   * - hold WNS, functional, slow and fast corners
     - +0.204 ns, +0.043 ns
   * - setup and hold WNS, shift, worst corners
     - +1.518 ns, +0.060 ns
   * - mean clock arrival at slow, ``clk`` and ``hclk``
     - 2.46 ns, 2.33 ns
   * - clock skew, skew at the port registers, clock slew at typical
     - 0.19 ns, 0.09 ns, 65 ps
   * - static IR drop, fed at the chip's TopMetal2 crossings
     - 0.56 mV (0.047%)
   * - power on the workload
     - 40.6 mW
   * - DRC markers, router violations, antenna violations
     - 0, 0, 0
   * - coverage of lines and branches
     - 99.3%, 98.4%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
   * - cells placed, of which logic, and registers
     - 33,773, 25,191, 4,840
   * - utilization of the core, routed
     - 53.8%

The Liberty check in this run compared the views with the flow's own nominal extraction.
After it, the views are written from the sign-off command's extraction at each corner, and
the check was run again on that basis in the working tree of the same layout: the worst arc
is still 0.013 ns off. Against sign-off's maximum-RC extraction, the views written from the
nominal extraction had missed by up to 0.18 ns on clock-to-output at the slow corner, which
is why the views changed.

Not run: the kit's extra and density DRC rules (``extra_rules = false``).
