Sign-off of ECO 1
=================

ECO 1 was applied to release 1.0's final database by the stage of the ECO plan (run record
*ECO 1 plan*) and signed off with its own configuration. ``make eco-signoff
SIGNOFF_FLAGS=--record`` on commit 584e7d5, from a build whose release 1.0 layout had the
release GDS (sha256 d1dbcb9b…), gave SIGNOFF PASS with 30 checks passed (rebuilt, levels
and faults have nothing to judge, and record wrote the figures). Every own script passed on
the ECO's layout. The figures below come from that run. The whole sign-off from a clean
checkout, with the release bars, is in run record *Release 1.1*.

Patch
-----

The derivation compared 4,892 registers and 17,356 points, all of them proved by the solver
where simulation agreed, and found the eight reset values and the two next states of the
plan. The stage's report and sign-off's ``frozen`` check agree with the plan's figures.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 347 s
           note: placement: frozen.except allows 2 changes
   PASS  goals        7 of 7 items passed, 0 s
   cells_added=12 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=31
   PASS  equiv        6 of 6 items passed
           pass registers: 4892 of 4892 registers' next states proved equal to the synthesised netlist

.. list-table::
   :header-rows: 1

   * - frozen figure
     - plan
     - sign-off
   * - cells added
     - 12
     - 12
   * - cells removed
     - 2
     - 2
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 31
     - 31

Ports, pins, pin order, outline, clock tree and placement are unchanged against release
1.0's final DEF, with the two removed gates as the only exception. The eight registers with
a new reset value keep their names, so the chain list of release 1.0 serves the ECO
unchanged. Sign-off's ``equiv`` pairs them with the patched synthesis, which also keeps them
inverted, and its ``rtl`` check passes against the patched RTL with the same note as release
1.0 (458 of 17,041 points of the lanes rest on random cycles).

Against release 1.0
-------------------

Release 1.0's figures are those of *Sign-off of the closure*, whose layout the release
repeats.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO 1)
   * - setup slack, slow corner
     - +1.030 ns
     - +1.030 ns
   * - hold slack, slow and fast corners
     - +0.338 ns, +0.092 ns
     - +0.338 ns, +0.092 ns
   * - scan shift setup and hold
     - +2.147 ns, +0.100 ns
     - +2.147 ns, +0.100 ns
   * - ``clk`` insertion at the slow corner, project script
     - 2.202 to 2.503 ns, skew 0.301 ns
     - 2.202 to 2.503 ns, skew 0.301 ns
   * - static IR drop, worse rail
     - 0.048%
     - 0.048%
   * - power on the workload, typical corner
     - 30.93 mW
     - 30.93 mW
   * - placed cells, cell area
     - 31,737, 571,489 µm²
     - 31,747, 571,543 µm²
   * - Liberty models against flat timing
     - 0.015 ns worst of 5,024 arcs
     - 0.015 ns worst of 5,024 arcs
   * - coverage, mutants
     - 99.7% and 99.2%, 27 of 30 and 17 of 20
     - the same (run record *Function checks of ECO 1*)

The new cells lie off every path that sets a worst slack. On the stage's own extraction,
the least setup slack through any of them is 5.81 ns (``eco1_q_inverter_3``, behind
``gain[1]`` into the correlator) and the least hold slack at the fast corner is 0.193 ns, so
no margin was given away. The twelve new cells less the two removed ones add 54 µm² of cell area.

Own scripts
-----------

.. code-block:: text

   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4892 flops each shift in exactly its length
   PASS clock_insertion 0.301 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.015 ns worst difference (30% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 265 LEF pins and 263 pin map rows equal release 1.0's

``eco/compare_pins.py`` was seen to fail on a copy of the ECO's LEF and pin map with
``pix_ready`` moved 0.48 µm east: ``FAIL compare_pins 3 differences``, the LEF pin and both
pin map rows.

Runs that failed
----------------

The first build of the ECO's views ran release 1.0's whole flow, floorplan to routing, on
the patched netlist in the ECO's build folder, because the second make still had release
1.0's stage rules, and that layout briefly replaced the ECO stage's. Commit 584e7d5 defines
those rules only in release 1.0's folder. The ECO's folder was then deleted and built again
from the ECO stage, and every figure above comes from that build.

Not run
-------

The kit's extra and density DRC rules were not run on the ECO's GDS in this run. The main
deck, which sign-off runs, is clean on it. They ran later on the same GDS (run record
*Release 1.1*).
