Release 6.0
===========

Release 6.0 is a new layout of the compact outline at the 133 MHz grade, signed off under
``signoff/colusa_c2c_low_power.toml``. Its RTL builds in the count chain's drop at a swath's
start, which release 5.3 made by a metal-only ECO, and mends the two faults of release 5.3 in the
run record "Function checks of release 6.0": the drop now acts on the copy's own first beat, and
the request line into the core comes from one flip-flop.

Each mend adds a flip-flop, one on ``clk`` with the core reset and one on ``hclk`` with a clear
from ``core_active`` and ``ahb_hresetn``. On release 5.3's database they could come only from
spare scan flip-flops, whose clocks are tied and which stand outside the scan chains and the
clock tree, so a metal-only change would have hung two new sinks on the frozen tree and left two
functional flip-flops out of scan. The flow builds the block from the RTL in about six minutes
at 8 threads, so release 6.0 is laid out anew with release 5.2's floorplan, grid, pins,
constraints and flow, all unchanged. Every mask layer is new.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - working tree of fa2ddc4 (RTL) with the build changes of 3b9fab5
     - ``make handoff THREADS=8`` from an empty build folder, 5 min 46 s
     - GDS and every view; the flow's own figures below
   * - 2
     - the same build
     - ``signoff run signoff/colusa_c2c_low_power.toml -j 8``, 14 min 18 s
     - every check passed but record, whose figures had moved
   * - 3
     - the same build
     - the memory test's power cases and every own script, 13 min 26 s
     - all passed
   * - 4
     - 1a505fa
     - CI, ``.ci/run`` from a clean clone with an empty HOME, 6 min 43 s
     - ``13 passed, 0 failed``
   * - 5
     - 1a505fa, the build of run 1
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 29 min
     - SIGNOFF PASS (30 checks, the faults 8 of 8), committed as 29d7d8b; the power cases and
       every own script passed
   * - 6
     - 29d7d8b
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone, stopped after its
       sign-off stage
     - SIGNOFF FAIL: design, bench, coverage, mutants, gatesim, power, ir, goals, faults and
       record failed with ``the design's bench: there is no file
       build/bench/tb/colusa_c2c_tb.sv``, since make signoff did not build the bench's copy;
       000f116 makes every target that runs the bench depend on it
   * - 7
     - 000f116
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone with an empty
       build folder, an empty HOME and the locked files beside it, 32 min 55 s
     - SIGNOFF PASS, 31 checks, the faults (8 of 8) and the record (19 of 19) compared; the memory
       test's power cases and every own script passed; no target failed
   * - 8
     - 29d7d8b, the build of run 1
     - ``make row THREADS=4``, beside run 6
     - every row check passed: seam geometry and connectivity, the seam DRC with no marker of the
       main rules within 125 µm of the seam, seam timing, the six row runs on the RTL and on
       eight copies of the final netlist, and every seam check failed on each faulty row

Runs 1 to 5 and 8 used the development build; run 7 built everything again from the commit, and
its GDS is byte-identical to run 1's (sha256 37f43e99c9cfd840...). CI passed again on a184733,
the first documents of the release, in 6 min 1 s.

Layout
------

The flow's figures at the end of the finishing stage, on its own extraction:

.. code-block:: text

   setup_wns_ns_slow 0.050
   hold_wns_ns_slow 0.334
   hold_wns_ns_fast 0.084
   clk slow 5711 2.203 2.519 2.357 0.316 2.203 2.235
   hclk slow 93 2.335 2.353 2.340 0.017 - -
   cells_added 717
   cells_resized 568
   nets_rerouted 2604
   route_violations 0
   antenna_violations 0

Synthesis gave 27,729 cells (release 5.3's patched RTL 27,748, release 5.2's 26,561) and
5,796 registers, two more than release 5.3: ``swath_first_beat`` and ``request_line``. The
layout holds 26,499 logic cells and 39,782 placed cells in the same 3386.88 × 846.72 µm die,
at 69.0% utilization. The ECO stage's trims of the clock roots and the macros' branches ran
four rounds: ``clk``'s middle ended 0.011 ns from its aim against a tolerance of 0.005 ns and
five macros 0.012 to 0.036 ns from theirs against 0.01 ns, with every sink inside the aim.

Sign-off
--------

.. code-block:: text

   PASS  faults       8 of 8 items passed, 105 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_low_power: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_row_cycles=76 ... synth_cells=27729 die_area_um2=2.8677e+06 power_mw=12.305
   period_ns=7.5 setup_slack_ns=0.058869 hold_slack_ns=0.084534 timed_endpoints=29376

The worst setup path is the read path of bank 3's south SRAM to ``forward_south[53]``, +0.059 ns
at the slow corner. The macro's clock arrives at 2.324 ns with the late derate and its capture
register's at 2.209 ns with the early one. The ECO stage aims each macro 0.33 ns before the
latest of its own capture registers, and this layout spreads bank 3's south capture registers
wider than release 5.1's did, so the earliest is clocked only about 0.12 ns after the macro
(release 5.1: 0.18 to 0.24 ns). The path is met at the release bars and was left as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - release 6.0
     - release 5.3
   * - setup, slow corner; hold, slow and fast
     - +0.059 ns; +0.329, +0.085 ns
     - +0.202 ns; +0.318, +0.090 ns
   * - ``shift`` setup, hold
     - +0.363 ns, +0.085 ns
     - +0.338 ns, +0.090 ns
   * - ``clk`` sinks on sign-off's slow extraction
     - 2.199 to 2.514 ns (0.315 ns), ``hclk`` 2.322 to 2.340 ns
     - 2.187 to 2.521 ns (0.334 ns), ``hclk`` 2.311 to 2.367 ns
   * - read path (path report)
     - +0.051 ns
     - +0.230 ns
   * - crossing bound, fabric to core and core to fabric
     - +0.364 ns, +5.700 ns
     - +0.337 ns, +4.493 ns
   * - ``east_*`` outputs, difference outputs
     - +1.584 ns, +1.933 ns
     - +1.555 ns, +0.993 ns
   * - power on the workload; with the SRAM pins as driven
     - 12.305 mW; 19.718 mW
     - 12.789 mW; 20.202 mW
   * - memory test power; drop on the placed database (own check)
     - 87.888 mW; 0.255%
     - 88.28 mW; 0.346% (release 5.2's placed database)
   * - static drop on the workload
     - 0.073%
     - 0.070%
   * - Liberty models against flat timing
     - 0.012 ns worst, 5,024 arcs
     - 0.009 ns
   * - scan
     - 9 chains of 5,796 flip-flops
     - 9 chains of 5,794
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - the same
   * - row of eight: seams, seam timing with 5% OCV
     - 7 seams of 19 pairs; setup +3.557 ns slow, hold +0.975 ns fast
     - +3.551 ns, +0.992 ns

The sign-off lines above are run 7's; run 5's differed only in the record, which it wrote. The
own scripts of run 7:

.. code-block:: text

   PASS power_drop 0.255% VSS, 81.00 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5796 flops each shift in exactly its length
   PASS clock_insertion 0.315 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.012 ns worst difference (25% of its tolerance), 5024 arcs in 5 models
   PASS power_as_driven 19.718 mW with the SRAM pins as driven, at most 32.0 mW
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows ...
   PASS sync_inputs 5 synchronizer first stages in build/colusa_c2c/6_final.v: 3 with data from
   one flip-flop through buffers, delay cells or inverters only, 2 reset synchronizers with data
   tied to 1
   PASS lockstep every port equal to commit 070f386 in 1 of 14 runs, the others differing only
   where named (...), 1394826 clk and 653819 hclk cycles
   PASS row_timing ... with 5% OCV: slow setup +3.557 hold +2.477 fast setup +5.748 hold +0.975 ns

Run 8, ``make row``:

.. code-block:: text

   PASS seam_drc no marker of the main rules within 125 um of the seam; 100 um window: 1.7 min, 0
   markers inside; within 25 um of its edges or beyond: M2.a 4; a kit macro's own:
   metal1_pin_Offgrid 4096; 150 um window: 2.0 min, 0 markers inside ...
   PASS row reset_last_row netlist ID c2c00604, east end counts agree in 20 of 20 rows before the
   reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 16 cycles
   PASS row-faults every seam check failed on every faulty row

Both ``tool:`` rows of ``tb/pending`` were tried again with signoff 1.6d on run 1's build. A copy
of ``signoff/colusa_c2c_compact_mbist.toml`` naming ``build/colusa_c2c/3_place.def`` ran ``--only
power,ir`` at 4 threads and stopped as before (``error run: extraction found no routed net``,
SIGNOFF FAIL), and ``make power-mbist-placed`` judged the case (0.255%, 81.00 mW). The power check
again counts the eight macros at 1.225 mW where their pins as driven give 8.637 mW. Both rows
stay, with their reasons unchanged.

Not run on release 6.0: the kit's whole DRC deck (``make full-drc``), idle and sustained power
(``make power-idle``, ``make power-sustained``), the earlier configurations (``make
signoff-compact``, ``signoff-133``, ``signoff-117``) and a timing model comparison arc by arc
with release 5.3's.
