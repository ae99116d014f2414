Release 6.1
===========

Release 6.1 is a new layout of the compact outline at the 133 MHz grade, signed off under
``signoff/colusa_c2c_low_power.toml``. Its RTL (commit a3e6bda) loads the next row's bank rows,
crossbar select and both copies' coefficients within twelve cycles of a row's last read (run
record "Correction schedule of release 6.1"); every port equals release 6.0's but the ID.

The change moves the ten phase flip-flops behind the correction registers' clock gate, removes
their own gate and gives the forward copy's coefficient load the correction step's input. A
metal-only change of release 6.0's database would have had to build the phases' new inputs, a
five-bit negation among them, from spare cells and rewire the phases' gate enable, and its
netlist would have kept a gate that the RTL no longer has. The flow builds the block and its
views from the RTL in about nine minutes at 8 threads, so release 6.1 is laid out anew from the
RTL as written, with release 6.0's floorplan, grid, pins, constraints, limits and flow, all
unchanged. Every mask layer is new.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - working tree of a3e6bda (RTL, tests and configuration)
     - ``make handoff THREADS=8`` on the development build of release 6.0, every stage from
       synthesis on run again, beside run 4 of the run record "Correction schedule of release 6.1"
     - GDS and every view; the flow's own figures below
   * - 2
     - the same build
     - ``make signoff-run THREADS=8``: the sign-off, the memory test's power cases and every own
       script, 31 min
     - every check passed but record, whose figures had moved (``synth_cells`` 26,640 against
       27,729 and ``excepted_endpoints`` 13,392 against 13,394); the faults 9 of 9; the power
       cases and every own script passed
   * - 3
     - the same build
     - ``make row THREADS=4``
     - every row check passed: seam geometry and connectivity, the seam DRC with no marker of the
       main rules within 125 µm of the seam, seam timing, the six row runs on the RTL and on
       eight copies of the final netlist, and every seam check failed on each faulty row
   * - 4
     - e67437a, the build of run 1
     - ``signoff run signoff/colusa_c2c_low_power.toml -j 8 --record``
     - SIGNOFF PASS, 30 checks, the faults 9 of 9; the record written, committed as 4a6e80e
   * - 5
     - 4b32f54
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone with an empty
       build folder, an empty HOME and the locked files beside it, 33 min 27 s
     - SIGNOFF PASS, 31 checks, the lock (3 of 3), the faults (9 of 9) and the record (19 of 19)
       compared; the memory test's power cases and every own script passed; no target failed
   * - 6
     - 4b32f54
     - CI, ``.ci/run`` from a clean clone with an empty HOME, beside run 5, 5 min 52 s
     - ``14 passed, 0 failed``; ``make correction-fault`` caught release 6.0's schedule with the
       back copy's assertion (49 failures in run workload)

Runs 1 to 4 used the development build; run 5 built everything again from the commit, and
its GDS is byte-identical to run 1's (sha256 4ec9554c1948b196...).

Layout
------

The flow's figures at the end of the finishing stage, on its own extraction:

.. code-block:: text

   setup_wns_ns_slow 0.004
   hold_wns_ns_slow 0.333
   hold_wns_ns_fast 0.098
   clk slow 5711 2.182 2.531 2.338 0.349 2.215 2.239
   hclk slow 93 2.336 2.362 2.352 0.026 - -
   cells_added 581
   cells_resized 535
   nets_rerouted 2236
   route_violations 0
   antenna_violations 0

Synthesis gave 26,640 cells (release 6.0: 27,729) and the same 5,796 registers. Every unit came
out smaller but the row sequencer (432 cells against 427); the lanes, for instance, 3,493 to
3,537 cells each against 3,697 to 3,712. The layout holds 25,399 logic cells and 40,538 placed
cells in the same 3386.88 × 846.72 µm die, at 69.2% utilization; 2,050 of them are delay cells
from hold repair (release 6.0: 1,934). The ECO stage's trims ran four rounds: ``clk``'s middle
ended 0.007 ns from its aim against a tolerance of 0.005 ns and four macros 0.016 to 0.028 ns
from theirs against 0.01 ns, with every sink inside the aim. Global routing left 107 gcell edges
112 tracks over the adjusted capacity, none over the layers' capacity, and detailed routing
ended with 0 violations.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  faults       9 of 9 items passed, 114 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_low_power: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_row_cycles=76 ... synth_cells=26640 die_area_um2=2.8677e+06 power_mw=12.467
   period_ns=7.5 setup_slack_ns=0.010491 hold_slack_ns=0.096694 timed_endpoints=29374

The worst setup path is the read path of bank 3's north SRAM to ``center_north[48]``, +0.010 ns
at the slow corner (path report +0.008 ns). The macro's clock arrives at 2.344 ns with the late
derate and its capture register's at 2.070 ns with the early one, 0.154 ns of which the common
path gives back. The ECO stage aims each macro 0.33 ns before the latest of its own capture
registers, but no earlier than the block's latest sink less the insertion window's room plus
0.03 ns, here about 2.21 ns; bank 3's north center capture registers are the block's earliest
sinks (2.179 ns on sign-off's extraction), so they are clocked before their macro. The path is
met at the release bars and was left as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - release 6.1
     - release 6.0
   * - setup, slow corner; hold, slow and fast
     - +0.010 ns; +0.348, +0.097 ns
     - +0.059 ns; +0.329, +0.085 ns
   * - ``shift`` setup, hold
     - +0.304 ns, +0.101 ns
     - +0.363 ns, +0.085 ns
   * - ``clk`` sinks on sign-off's slow extraction
     - 2.179 to 2.527 ns (0.348 ns), ``hclk`` 2.323 to 2.351 ns
     - 2.199 to 2.514 ns (0.315 ns), ``hclk`` 2.322 to 2.340 ns
   * - read path (path report)
     - +0.008 ns
     - +0.051 ns
   * - crossing bound, fabric to core and core to fabric
     - +0.304 ns, +5.106 ns
     - +0.364 ns, +5.700 ns
   * - ``east_*`` outputs, difference outputs
     - +1.597 ns, +1.156 ns
     - +1.584 ns, +1.933 ns
   * - power on the workload; with the SRAM pins as driven
     - 12.467 mW; 19.879 mW
     - 12.305 mW; 19.718 mW
   * - memory test power; drop on the placed database (own check)
     - 87.678 mW; 0.272%
     - 87.888 mW; 0.255%
   * - static drop on the workload
     - 0.063%
     - 0.073%
   * - Liberty models against flat timing
     - 0.012 ns worst, 5,024 arcs
     - 0.012 ns worst, 5,024 arcs
   * - scan
     - 9 chains of 5,796 flip-flops
     - the same
   * - clock gates
     - 144 over 5,620 flip-flops
     - 145 over 5,620
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - the same
   * - row of eight: seams, seam timing with 5% OCV
     - 7 seams of 19 pairs; setup +3.487 ns slow, hold +0.951 ns fast
     - +3.557 ns, +0.975 ns

The sign-off lines above are run 5's; run 4's differed only in the record, which it wrote. The
own scripts of run 5:

.. code-block:: text

   PASS power_drop 0.272% VDD, 81.10 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5796 flops each shift in exactly its length
   PASS clock_insertion 0.348 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.012 ns worst difference (24% of its tolerance), 5024 arcs in 5 models
   PASS power_as_driven 19.879 mW with the SRAM pins as driven, at most 32.0 mW
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows ...
   PASS sync_inputs 5 synchronizer first stages in build/colusa_c2c/6_final.v: 3 with data from
   one flip-flop through buffers, delay cells or inverters only, 2 reset synchronizers with data
   tied to 1
   PASS lockstep every port equal to commit 070f386 in 1 of 14 runs, the others differing only
   where named (...), 1394826 clk and 653819 hclk cycles
   PASS row_timing ... with 5% OCV: slow setup +3.487 hold +2.467 fast setup +5.735 hold +0.951 ns

Run 3, ``make row``:

.. code-block:: text

   PASS seam_drc no marker of the main rules within 125 um of the seam; 100 um window: 2.5 min, 0
   markers inside; within 25 um of its edges or beyond: M2.a 2; a kit macro's own:
   metal1_pin_Offgrid 4096; 150 um window: 2.4 min, 0 markers inside ...
   PASS row reset_last_row netlist ID c2c00704, east end counts agree in 20 of 20 rows before the
   reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 16 cycles
   PASS row-faults every seam check failed on every faulty row

Both ``tool:`` rows of ``tb/pending`` were tried again with signoff 1.6d on run 1's build. A copy
of ``signoff/colusa_c2c_compact_mbist.toml`` naming ``build/colusa_c2c/3_place.def`` ran ``--only
power,ir`` at 4 threads and stopped as before (``error run: extraction found no routed net``,
SIGNOFF FAIL), and ``make power-mbist-placed`` judged the case (0.272%, 81.10 mW). The power check
again counts the eight macros at 1.225 mW where their pins as driven give 8.637 mW. Both rows
stay, with their reasons unchanged.

Not run on release 6.1: the kit's whole DRC deck (``make full-drc``), idle and sustained power
(``make power-idle``, ``make power-sustained``), the earlier configurations (``make
signoff-compact``, ``signoff-133``, ``signoff-117``) and a timing model comparison arc by arc
with release 6.0's.
