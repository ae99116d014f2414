ECO 2 sign-off
==============

The runs of ECO 2 (release 2.1) on release 2.0's final routed database, from the first ECO
stage to the recorded sign-off, against the plan (`ECO 2 plan <30_eco2_plan.rst>`_). Every run
used 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - 2d27040
     - ``make eco-layout``: derivation, ECO stage, finishing stage and GDS merge, 3 min 11 s;
       then ``signoff run signoff/colusa_c2c_eco2.toml`` with every check but the function
       ones (``--only``, 17 min)
     - 15 spares joined, 0 cells added, removed, moved or resized, 0 routing and 0 antenna
       violations; 21 checks passed, the frozen check with all 11 items; failed: the
       nets-rerouted goal (46 against 44), and power and ir, whose workload ran the release
       2.0 bench (ID 0xC2C00304 expected, 0xC2C00404 read: the ID change seen in gate-level
       simulation of the ECO's netlist)
   * - 2
     - c242998
     - ``make eco-layout`` with the new register's net named with escaped brackets (run 1's
       netlist wrote it as bit 3 of a bus)
     - the same 15 spares and 46 nets, the same two neighbours; GDS sha256 63011b8f…
   * - 3
     - c242998
     - ``make eco-full-drc``: the kit's whole deck on run 2's GDS
     - see below
   * - 4
     - 09b8446
     - ``make eco-own-checks`` before the scan shift and floorplan checks knew used spares,
       on run 2's layout
     - scan shift failed (the spare flip-flop listed in chain 6 was not a chain flop to the
       script), the floorplan check stopped (no floorplan record in the ECO's folder) and then
       failed on utilization (fill counted as placed cells); both scripts were mended
       (34b0b7d, a6359d9) and passed on both layouts
   * - 5
     - 8f9461b
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 2.0 rebuilt as it was, its
       sign-off, power cases and own scripts; then ECO 2's stage, finishing, views, sign-off
       and own scripts
     - see Sign-off below

Run 5 took 61 minutes and exited 0. Its commit is 8f9461b; the two commits after it that the
record commit a20fb37 follows change only ``tools/README.rst`` and a run record. Release 2.0's
stages were up to date and its GDS is its release GDS (sha256 31326d84…). The ECO stage ran
again, because its script had gained the copy of the floorplan record since run 2, and gave
run 2's GDS again, byte for byte (sha256
63011b8fc7bf33578836a51de40a49d8200dbfee2621668355e0378cf4470ffe), on which run 3 ran the
whole deck.

Sign-off
--------

::

    SIGNOFF PASS colusa_c2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colusa_c2c_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 266 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  rtl          7 of 7 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 1011 s
    PASS  mutants      2 of 2 items passed, 1151 s

``--record`` wrote release 2.0's 17 figures again with the same values, and ECO 2's 17 to
``runs/signoff.csv``. The gate-level check ran the patched bench, run ``chain,clamped``
included, on the ECO's final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1 (ECO 2)
   * - setup slack, functional, slow
     - +0.994 ns
     - +0.994 ns
   * - hold slack, functional, slow and fast
     - +0.344 ns, +0.088 ns
     - +0.344 ns, +0.088 ns
   * - setup slack, scan shift, slow
     - +1.913 ns
     - +1.336 ns
   * - hold slack, scan shift, fast
     - +0.088 ns
     - +0.089 ns
   * - power on the workload, typical
     - 30.83 mW
     - 30.84 mW
   * - static IR drop, worst rail
     - 0.046%
     - 0.046% (0.55 mV)
   * - cells after synthesis
     - 26,108
     - 26,006 (the patched RTL's synthesis, which the ECO's netlist is proved equal to)
   * - placed cells, cell area
     - 34,720, 623,698 µm²
     - the same cells in the same places
   * - registers
     - 5,272
     - 5,273
   * - wire length
     - 3,017,810 µm
     - 3,023,288 µm (+5,478 µm)
   * - coverage, lines and branches
     - 99.65%, 99.04%
     - 99.65%, 99.04%
   * - mutants, all and control logic
     - 90%, 80%
     - 90%, 80%

The scan-shift setup slack fell by 0.577 ns. Its worst path is the crossing bound of 8.51 ns
from ``request_index[1]`` (``hclk``) to ``response_data[22]`` (``clk``), which holds in every
mode. It passes the net of ``rebuffer3692``, a buf_1 that the derivation took for one factor
of the STATUS select and that now also drives ``spare_c10_r3_and2_0``, about 460 µm east, so
its load went to 123.7 fF and its delay to 0.61 ns. The derivation joins the new register's
output with the first factor before the second, so that gate sits between the flip-flop in
column 11 and the register file. The slack stays positive at +1.336 ns in every mode; no
repair was made, since nothing missed. Joining the two factors first, next to the register
file, would have kept that load local; this is listed as a weakness.

Plan against result
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - result
   * - spares used
     - 15 in 8 groups
     - 15 in 8 groups (floorplan check: 5 AND2, 3 inverters, 4 OR2, a NAND2, a NOR2 and a
       scan flip-flop; 661 spare gates and flip-flops free)
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 44, revised to 46 after run 1
     - 46
   * - layers held
     - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged (frozen check); Metal1 has no signal wire in either layout
   * - clock tree
     - one new sink
     - the frozen check passed with ``spare_c11_r3_sdfrbpq_0`` under except; ``clk`` 2.166
       to 2.527 ns at the slow corner, skew 0.361 ns, over 5,197 sinks, the new flip-flop at
       2.406 ns (own script)
   * - scan
     - chain 6 from 647 to 648
     - 9 chains of 5,273 flip-flops shift exactly (own script); chain 6 has 648
   * - gated flip-flops
     - unchanged gates
     - 112 gates over 3,864 of 5,273 flip-flops (73.3%); the new flip-flop is ungated, as
       STATUS is
   * - timing through the spares
     - no miss
     - the ECO stage's own timing through each used spare: setup at least +4.640 ns (slow),
       hold at least +0.160 ns (fast)

Own scripts on the ECO's layout
-------------------------------

::

    PASS four_state_sim 0 unknown samples on 11 control outputs
    PASS scan_shift 0 bad bits, 9 chains of 5273 flops each shift in exactly its length
    PASS clock_insertion 0.361 ns skew, every sink within 2.15 to 2.55 ns
    PASS check_liberty 0.010 ns worst difference (20% of its tolerance), 5024 arcs in 5 models
    PASS check_budgets 3 judged targets met, aspect 4.000:1
    PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_pins.csv
    check_floorplan: all targets met
    spares: 15 used in 8 groups (sg13g2_and2_1 5, sg13g2_inv_1 3, sg13g2_nand2_1 1, sg13g2_nor2_1 1, sg13g2_or2_1 4, sg13g2_sdfrbpq_1 1), 661 free
    PASS path_report table in build/colusa_c2c_eco2/reports/path_classes.tsv

The path classes of the memory test and the read path are release 2.0's within 3 ps.

The kit's whole DRC deck (run 3)
--------------------------------

``make eco-full-drc THREADS=8`` on run 2's GDS took 4,545 s for the drc check (76 minutes),
with release 2.0's run of the same deck going on beside it for its first 10 minutes and the
other runs of this record after. The main and extra rules found nothing. The density rules
give the same 13 rules and 88 markers as release 2.0, with the densities within 0.02 points
of release 2.0's (Metal2 16.50%, Metal5 17.78%). The extra deck's front-end part took
4,074 s and the latch-up pair LU.c and LU.c1 3,662 s, as on release 2.0
(`the kit's whole DRC deck on release 2.0 <29_full_drc_release_2_0.rst>`_).

Open
----

* The crossing bound's worst path lost 0.577 ns to the long branch on ``rebuffer3692``'s
  net (above); +1.336 ns remains.
* The set term's ``!first_trigger`` is redundant in every reachable state, so no bench test
  meets a step with the set-up of a first center row (`function checks of ECO 2
  <31_eco2_function.rst>`_).
* One factor of the flag's set term comes from ``hold13432``, a hold buffer on the scan path
  into ``step_magnitude[5]``, whose value equals the register it follows: the derivation takes
  the nearest proved equal signal within the fanout limit, whatever drives it, so functional
  logic now hangs on that scan-path buffer.
* The mutant draw has no mutant in the patch's lines; bad inputs stand in for it.
