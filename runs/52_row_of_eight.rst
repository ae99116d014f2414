Row of eight
============

Eight copies of release 5.1 were put side by side as the chip abuts them and checked at the
seams and through the count chain. The row was built from release 5.1's hand-off, from a copy
of the release run's build (clean clone of 4d11e8d, run record "Release 5.1"), with the
scripts of commit 1e8825f. The seams passed every check. The row simulation found that a core
reset of one copy leaves the count chain east of it out of step, which no document described,
and that fault was fixed in the interface document (section Fix). No RTL, constraint or layout
changed.

Build
-----

``scripts/row_build.py`` reads the block's GDS, the abstract's SIZE and the pin map. It places
eight references of the block's cell 3386.880 µm apart, so that each copy's west edge lies on
its neighbour's east edge, and writes ``row.gds``, ``seam.gds`` (copies 0 and 1) and the top
netlist ``row.v`` of eight instances, 230 top ports, the 19 cascade buses of copy ``k`` wired
to the same buses of copy ``k+1`` through ``seam<k>_*`` nets and copy 0's west inputs tied
to 0. It takes 4 s.

Seams
-----

.. code-block:: text

   PASS seam_geometry 7 seams, 19 pairs each on the same layer across their full width, no other shape within its layer's spacing of a seam
   seam_geometry: nearest shapes to a seam other than the pins, by layer: 10/0 0.375 um, 29/0 0.385 um, 30/0 0.335 um, 49/0 0.385 um, 50/0 0.380 um
   seam_connectivity: window 150.0 um either side of the seam at x 3386.880 um, 61390 nets, 19 pair nets, 4 supply nets labelled
   PASS seam_connectivity 19 pairs each one net across the seam, no pair touching another pair or a supply

The geometry check takes each layer's minimum spacing from the kit's rule values (Metal2 to
Metal5 0.21 µm, vias 0.22 µm, TopMetal1 1.64 µm and so on) and holds the three layers that
have none there (16/0, 25/0 and the text layer 63/0) to the largest, 3.5 µm. Within 3.5 µm of
the seam each copy has only the 19 Metal3 pin shapes, 0.72 by 0.20 µm, and wires 0.335 µm and
more away. The connectivity check extracts Metal1 to TopMetal2 with their vias, flat, over a
window of two copies 150 µm either side of the seam, probes the net under each pin and supply
label, and needs every pair's net to end inside the window. The four supply nets are VDD and
VSS of each copy, which meet nothing at the seam. It takes 1 min 40 s.

The kit's DRC deck, main rules, ran on two windows of the two-copy layout, 100 and 150 µm
either side of the seam, each the full height of the die. A first attempt cut the windows with
KLayout's clip, which splits every cell on the window's edge into a cut variant. That gave 806
and 1,260 markers (Act.a, Cnt.c, Gat.a, M1.a, V1.a, pSD.c1 and others), placed in the cut
cells' own coordinates, and was dropped. The check now keeps every cell and macro instance
that the window touches whole and cuts only the copies' own wires and grid. A marker within
25 µm of a window's edge, or beyond it, is counted apart. The 150 µm window reads the 100 µm
window's cut zone as its inside, so a marker there that were real would fail it. A marker that
the SRAM macro shows alone, at the same place in the macro, is also counted apart, since the
block's DRC takes the kit's macros as black boxes.

.. code-block:: text

   seam_drc: the macro RM_IHPSG13_1P_512x64_c2_bm_bist alone: 1.6 min, 1024 markers (metal1_pin_Offgrid)
   seam_drc: 100 um window: 4.1 min, 0 markers inside; within 25 um of its edges or beyond: M2.a 6; a kit macro's own: metal1_pin_Offgrid 4096
   seam_drc: 150 um window: 4.7 min, 0 markers inside; within 25 um of its edges or beyond: none; a kit macro's own: metal1_pin_Offgrid 4096
   PASS seam_drc no marker of the main rules within 125 um of the seam; ...

The six M2.a markers are wires cut by the 100 µm window and are gone in the 150 µm window.
The 4,096 metal1_pin_Offgrid markers in each window lie in the four SRAMs that the windows
take whole. The macro's bit-line driver cell has a Metal1 pin box at x = 0.001 µm, off the
5 nm grid, and each macro shows it 1,024 times on its own. The whole check took 10.4 min at
4 threads (``make row-drc``). The density rules were not run, as for the block.

Timing
------

``scripts/row_timing`` times the eight-copy netlist with the block's functional Liberty models
in OpenSTA, one corner a session, every ``clk`` pin at one common arrival (propagated clocks
with no top wire), ``clk`` at 7.50 ns with 0.25 ns of setup and 0.05 ns of hold uncertainty,
``test_mode`` and ``scan_en`` at 0. With ideal clocks OpenSTA shifts the models'
clock-to-output arcs by their clock tree path attributes, which read the fast seam's hold as
1.21 ns, so the propagated form is the one that gives each arc as written. It then times seam
0 flat, two copies of the final netlist with sign-off's extraction of each read with
``read_spef -path``. That command keeps only the driving copy's half of a net that runs
between copies, so the 19 seam nets and the clock nets are read once more from a SPEF that
the script joins from both halves. Each session ran in 1 to 86 s, 71 s in all at 4 sessions.

.. list-table::
   :header-rows: 1

   * - worst of the seven seams (all equal)
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - models, 5% OCV
     - +3.555
     - +2.398
     - +5.708
     - +0.991
   * - models, no derate
     - +3.722
     - +2.549
     - +5.780
     - +1.057
   * - models, no derate, clk at 8.51 ns
     - +4.732
     -
     - +6.790
     -

The worst setup path is ``east_row_sync[3]`` and the worst hold path ``east_count_valid``. Each
seam path runs from the ``east_*`` flip-flop through an output cell to the pin, and from the
neighbour's pin through an input buffer and three hold delay cells (0.75 ns at the fast
corner, 1.7 ns at the slow) to the ``west_*`` port flip-flop. The models' setup and hold arcs
carry the block's 5% derate on the capture copy's tree and west input path, and their
clock-to-output arcs none. Models and flat timing were therefore held to the specification's
tolerance in two like pairs, the models with 5% OCV at the top against flat timing with 5% OCV,
and the models without derate against flat timing with only the capture copy derated. The worst
difference of the 152 compared figures was 4 ps (slow ``east_count[8]`` setup, 2% of the
tolerance). Flat timing without any derate read 0.09 to 0.22 ns more slack than the models
without derate, which is the capture derate inside the models, and that pair is printed, not
held.

.. code-block:: text

   PASS row_timing without derate: slow setup +3.722 hold +2.549 fast setup +5.780 hold +1.057 ns, skew tolerated -3.722 to +1.057 ns, with 5% OCV: slow setup +3.555 hold +2.398 fast setup +5.708 hold +0.991 ns, skew tolerated -3.555 to +0.991 ns, models off flat by -0.004 ns at most (2% of tolerance, slow count[8] setup ocv)

The east copy's ``clk`` may arrive up to 0.991 ns after its west neighbour's, or 3.555 ns
before it, with 5% OCV and the uncertainty above, against the 0.5 ns that the block's
constraints guarantee.

Chain
-----

``sim/row`` runs eight copies of the RTL with the bench's SRAM model on a 2,048-pixel swath
from the reference model, each copy its own 256-pixel stripe, at one word every two cycles
and a 12-cycle line gap, PITCH 640, GAIN 8, tracking on. The bench predicts every east
output of every copy in every cycle from the count chain's rules in the interface document and
reads STATUS of every copy over AHB-Lite. The core resets are released 3, 2, 3, 1, 0, 1, 1
and 3 cycles after cycle 20, which puts the copies' first beats 0, 3, 0, 2, 1, 2, 2 and 0
cycles after the head's, all four frame phases and all seven lags between neighbours from -3
to +3.

.. code-block:: text

   PASS row lockstep rtl east end counts agree in 33 of 33 rows, a count every 76 cycles, chain latency up to 16 cycles, 8 s
   PASS row lockstep netlist east end counts agree in 33 of 33 rows, a count every 76 cycles, chain latency up to 16 cycles, 17 s

The east end's row sync comes 14 cycles after the head's first beat and its count 16 cycles
after the head's count in every row. Copy 1, three cycles behind the head, holds the head's
count for two cycles in all 33 rows, the longest hold that lockstep allows, and no other copy
holds one. The netlist run takes eight copies of the final netlist, zero-delay, with the kit's
cell and SRAM models, in 17 s (87 s with an empty cache).

Fault
-----

The reset run resets copy 3 alone for 5 cycles, 30 cycles into output row 8 of a 23-row swath,
programs and enables it again, and starts a second swath of 13 output rows. As first written it
expected the chain to be right again in the second swath, which no document said, and it failed
with 0 of 13 rows right. The RTL followed the chain's rules in every cycle at every copy:

.. code-block:: text

   row: STATUS before the second swath, cycles 16399 to 16414: 0:00000000 1:00000000 2:00000000 3:00000002 4:00000002 5:00000002 6:00000002 7:00000002
   row: east end swath A row 10: count 423, the whole row has 1091
   row: copy 4: 36 output rows checked, 0 beat errors, 0 east output errors; west counts judged at once 34, after a hold 0, after 16 cycles 0; mismatches 13, overflows 13
   row: east counts swath B 0 of 13 rows agree with the whole row

Copy 3 holds each west count 16 cycles once it is enabled, since it keeps no local count until
the next swath, and passes it on unchanged. Copies 4 to 7 keep counts that no west count
matches, drop one each row and judge each west count against a kept count of the row before.
They do not come back into step at the new swath. With copy 3 reset in the last output row of a
21-row swath (``ROW_ROWS=148,140 ROW_RESET_ROW=20 sim/row reset_unarmed``), copies 4 to 7 each
kept one count of tag 0, which the next swath's first row matched:

.. code-block:: text

   row: east end swath B row 0, cycle 21777: count 893, the whole row has 642
   row: STATUS after the new swath's first east end count, cycles 21778 to 21795: 0:00000000 1:00000000 2:00000000 3:00000000 4:00000000 5:00000000 6:00000000 7:00000000

STATUS.chain was set in copies 4 to 7 one row later. A kept count carries only its two-bit tag,
and the count chain allows a neighbour whose counts arrive one row after the local ones, which
the locked testbench runs with STATUS clear. A count kept from the swath before looks the same
to a copy, so the RTL cannot drop it on its own without breaking that rule.

Fix
---

The interface document (section Cascade) now says what the chain shows after one copy's core
reset and asks software to re-arm the copies east of it between two swaths, by setting and
clearing CTRL.chain_head, which drops their kept and held counts. The reset run does that
between the swaths and passes, and the reset_unarmed run keeps the run without the re-arm, with
the new swath's counts reported and the chain's rules held:

.. code-block:: text

   row: chain head set and cleared on copies 4 to 7 by cycle 16551
   row: STATUS after the new swath's first east end count, cycles 21664 to 21679: 0:00000000 1:00000000 2:00000000 3:00000000 4:00000000 5:00000000 6:00000000 7:00000000
   PASS row reset rtl east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 10 s
   PASS row reset_unarmed rtl east end counts agree in 8 of 8 rows before the reset, 0 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 12 s

The chain latency of 32 cycles is that of rows 10 to 22 of the first swath, where copy 3
holds each count 16 cycles. The silent miscount without the re-arm stays in the integration
notes' known weaknesses, and the design review's last row keeps the case.

Bad inputs
----------

Each check was seen to fail (record "Own checks on bad inputs"): the geometry and connectivity
checks on a row built one manufacturing grid (5 nm) off its pitch and on copies with
``west_count[3]`` moved 0.42 µm and 8.4 µm (``make row-faults``), the DRC check on the row
5 nm off its pitch (38 M3.b markers at the seam), the timing check on a fast model with one hold
arc raised by 2 ns and on the slow model given as fast, and the row simulation on an RTL patch
that never holds a west count (101 errors, 0 of 33 rows right).

Not run: the kit's extra and density rules on the seam, a DRC or connectivity check of the
whole two-copy layout outside the windows, flat timing of seams 1 to 6, and a simulation with
timing of the row.
