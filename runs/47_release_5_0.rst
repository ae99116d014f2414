Release 5.0
===========

Release 5.0 is release 4.0's function in the compact outline with the power levers of the
design plan's section Release 5.0, signed off under ``signoff/colusa_c2c_low_power.toml``.
The runs below decided it, all with 8 threads but the kit's whole deck (4) and the idle power
check (3), each from a clean clone with the locked files beside it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 4f8de56, then edc5aba's scripts
     - the trial's ``make signoff`` (run record "Trial of release 5.0"), then
       ``signoff run ... --record`` on its layout
     - SIGNOFF PASS, 29 checks, the record written (2a843dc)
   * - 2
     - 2a843dc
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, stopped
     - the power breakdown stopped on ``clkbuf_leaf_20_clk``, a leaf buffer of ``clk`` that
       drove nothing, so ``make power-as-driven`` would have failed; the clock-tree stage now
       takes out such buffers (d3cb0c8)
   * - 3
     - d3cb0c8
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 checks, power 12.59 mW, setup +0.167 ns, hold +0.081 ns, the record
       written (c897f12); the clock insertion check failed: ``FAIL clock_insertion 0.362 ns
       skew (clk max 2.571 ns over 2.55 ns)``
   * - 4
     - c897f12
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, stopped after run 3's miss
     -
   * - 5
     - 566febc
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 checks, the record written (324c441); every own script passed
   * - 6
     - 566febc
     - ``make full-drc THREADS=4`` on run 5's GDS, 76 min 36 s
     - main and extra rules clean; density rules 12 rules, 52 markers
   * - 7
     - 566febc
     - ``make power-idle THREADS=3`` on run 5's layout
     - 5.06 mW enabled and waiting for a swath, 5.37 mW with CTRL.enable 0 after reset
   * - 8
     - 324c441
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, 42 min 26 s, exit 0
     - SIGNOFF PASS with the release bars, 30 checks, the goals and the record compared; every own
       script passed; GDS byte-identical to run 5's

In run 3 the ECO stage's root trim had brought the middle of ``clk``'s spread within 5 ps of
its aim on its estimates, but the resized root stage and the repair's new cells were routed
after the trim, and the routed tree came out 0.040 ns later, so the latest sink read 2.571 ns.
The trial's layout and the clock-tree attempts of the trial had shown the same drift of 0.03
to 0.04 ns. The ECO stage now measures the tree again after routing and, where a clock's
middle has left its tolerance, trims the root a second time on the new extraction and routes
the changed nets again (566febc). In run 5 that second trim swapped one root stage back
from ``buf_16`` to ``buf_8`` and the routed tree gave 2.174 to 2.536 ns.

Release run
-----------

Release 5.0 is commit 324c441. A clean clone of it, with an empty build folder and the
locked files beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built the
block from the RTL to GDS and its hand-off views (GDS, LEF, Liberty at the slow, typical and
fast corners, the two shift models, netlist, SPEF at each corner, both modes' constraints and
the pin map), signed it off with the release bars, ran the memory test's power case on the
final layout, the own check on the placed database and every own script, and exited 0 after
42 minutes 26 seconds. The kit's whole deck (run 6) shared the machine throughout.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=87.976
   SIGNOFF PARTIAL colusa_c2c_compact_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.323% VDD, 81.20 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5794 flops each shift in exactly its length
   PASS clock_insertion 0.362 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.011 ns worst difference (22% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS power_as_driven 19.995 mW with the SRAM pins as driven, at most 32.0 mW (power check 12.582 mW, SRAM macros 1.224 mW there and 8.637 mW as driven)
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_compact_pins.csv, ...
   PASS port_access every port reached by its routed net: east 19 of 19, north 168 of 168, south 48 of 48, west 19 of 19; ...
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv
   PASS lockstep every port equal to commit f7a8a90 in 14 runs, 1279471 clk and 599746 hclk cycles
   PASS lockstep_fault the RTL with tests/lockstep/faults/west_port_head_clear.patch differs from commit f7a8a90 at the ports in 1 of 1 runs

The goals check read the power as 12.582 mW against at most 32.0 mW, the die area as
2,867,739 µm² against at most 2,867,740 µm² and the row cycles as 76. The GDS is byte-identical
to run 5's (sha256 40a936f4d985f331bbbb05d2b48bf852391ef84332bfcb2ef435bd1d674979c6), and the
path report's table equals run 5's. The memory test's power case is judged by sign-off's power
and ir checks alone (``--only``), so its verdict reads PARTIAL; both passed, at 87.98 mW, no
higher than release 4.0's 98.44 mW. ``tb/pending`` holds only the project's own rows, the power
with the SRAM pins as driven and the placed database's memory test case, which the release
verdict does not count and whose own checks passed above. On sign-off's slow SPEF the clock
insertion script gives ``FAIL clock_insertion 0.441 ns skew (clk max 2.699 ns over 2.55 ns)``:
the sinks lie between 2.258 and 2.699 ns, inside the specification's 2.0 to 2.7 ns but over the
end margin, and release 4.0's lie between 2.328 and 2.683 ns there.

Whole deck
----------

``make full-drc THREADS=4`` ran the kit's deck with its extra and density rules on run 5's GDS,
which the release run repeated byte for byte, in 76 minutes 36 seconds beside the release run:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 4591 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1693.44, 423.36) in colusa_c2c
         fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
         fail rule/M3Fil.h: 4 of ...
         fail rule/M4Fil.h: 8 of ...
         fail rule/M5Fil.h: 16 of ...
         (and M1.j to M5.j, TM1.c and TM2.c, 1 each)

The main and extra rules found nothing; the 12 failing rules are the density rules of a block
without fill, 52 markers against release 4.0's 60.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.0
     - release 4.0
   * - power on the workload, sign-off (typical corner)
     - 12.582 mW
     - 35.618 mW
   * - the same with the SRAM pins as driven (``make power-as-driven``)
     - 19.995 mW
     - 36.416 mW
   * - clock, sequential, combinational and macro groups
     - 3.647, 4.571, 3.140, 1.224 mW
     - 5.183, 12.073, 8.674, 9.688 mW
   * - idle, enabled and waiting for a swath; CTRL.enable 0 after reset
     - 5.06 mW; 5.37 mW
     - 27.07 mW; 15.13 mW
   * - memory test case (its own configuration)
     - 87.98 mW, drop 0.084%
     - 98.44 mW, drop 0.058%
   * - setup, slow corner; read path
     - +0.167 ns; +0.157 ns
     - +0.279 ns; +0.277 ns
   * - hold, slow and fast corners; hold cells
     - +0.263 ns, +0.081 ns; 2,084 delay cells
     - +0.284 ns, +0.078 ns; 694
   * - clock insertion, ``clk``: own check; sign-off's slow SPEF
     - 2.174 to 2.536 ns; 2.258 to 2.699 ns
     - 2.219 to 2.542 ns (nominal); 2.328 to 2.683 ns
   * - cascade port registers to their pins; ``east_*`` output slack
     - at most 87.1 µm; +1.616 ns
     - up to 3,009 µm; +0.236 ns
   * - static drop on the workload
     - 0.082% (0.99 mV)
     - 0.057%
   * - cells after synthesis, logic, placed; utilization routed
     - 26,561, 25,363, 40,260; 69.1%
     - 27,184, 25,958, 39,587; 67.3%
   * - flip-flops, clock gates, flip-flops behind gates
     - 5,794, 145, 5,620
     - 5,273, 112, 3,864
   * - coverage; mutants
     - 99.66%, 99.06%; 29 of 30, 16 of 20
     - 99.65%, 99.04%; 28 of 30, 16 of 20
   * - Liberty check, worst arc
     - 0.011 ns
     - 0.011 ns
   * - wire length
     - 3.46 m
     - 3.29 m

The mutants that survive are 25 (``params_valid`` never reset) in the draw over all modules and
90, 102, 103 and 110 in the control draw, of the kinds argued equivalent at the ports in earlier
releases' records.

Not run
-------

The compact outline's, the grade's and the specification's configurations on release 5.0's
layout, since every bar of theirs is equal or looser; the clock insertion check on sign-off's
own SPEF as a pass criterion (figures above).
