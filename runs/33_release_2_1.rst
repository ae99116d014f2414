Release 2.1
===========

Release 2.1 is commit a20fb37: release 2.0 with ECO 2. A clean clone of it, with an empty
build folder, ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It took 60 minutes 23 seconds and exited 0. CI's check of the same commit shared the machine
for its first 11 minutes. The run built release 2.0 from the RTL to GDS and its hand-off views
and signed it off with the release bars, with the memory test's power case on the final layout,
the own check on the placed database and every own script. It then made the patched copy of
the sources, synthesized it, derived the gate-level patch, applied the ECO stage to release
2.0's final database, finished, merged the GDS, wrote release 2.1's views in
``build/colusa_c2c_eco2/views`` and signed release 2.1 off with
``signoff/colusa_c2c_eco2.toml`` and the release bars, followed by every own script on its
layout.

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

   eco: 0 cells added, 0 removed, 0 resized, 0 moved, 15 spares used, 0 left dead, 44 nets rerouted and 0 removed
   eco: 0 routing violations, 0 antenna violations
   PASS  frozen       11 of 11 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5273 flops each shift in exactly its length
   PASS clock_insertion 0.361 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.010 ns worst difference (20% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_pins.csv
   check_floorplan: all targets met
   spares: 15 used in 8 groups (sg13g2_and2_1 5, sg13g2_inv_1 3, sg13g2_nand2_1 1, sg13g2_nor2_1 1, sg13g2_or2_1 4, sg13g2_sdfrbpq_1 1), 661 free
   PASS path_report table in build/colusa_c2c_eco2/reports/path_classes.tsv

Both sign-offs compared their figures with ``runs/signoff.csv``, which the recording run
wrote (`ECO 2 sign-off <32_eco2_signoff.rst>`_), and every figure lay within the bar. Both
GDS files are byte-identical to the recording run's: release 2.0's sha256 31326d84… (its
release GDS) and release 2.1's 63011b8fc7bf33578836a51de40a49d8200dbfee2621668355e0378cf4470ffe,
on which the kit's whole DRC deck ran. The ECO stage's own count of 44 nets is of the nets
whose pins change; sign-off's frozen check, comparing the wires, counts the two neighbours
too (46, the goal).

The pending list still holds the project's own row for the memory test's power and drop on
the placed database; the release verdicts did not count it, and ``make power-mbist-placed``
judged the case. It applies to release 2.0's placed database, which release 2.1 shares.

Not run with the release: the kit's density rules (``make full-drc``, ``make eco-full-drc``,
run on the same GDS files in runs 29 and 32), and an ATPG, for which no pattern set exists.
