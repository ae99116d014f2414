Power at the sustained row rate
===============================

Sign-off's power figure on the workload run averages over the whole run, and most of the run
fills the line buffer: the lanes put out rows in 9.4% of its cycles. This record gives the
power check over a window of the same run in which a row comes in and a center row leaves
the block every 76 cycles, on release 4.0's and release 5.0's layouts, with the figure with
the SRAM pins as driven beside each, and on release 5.1's layout with the make target. No design
was changed, and the window has no limit.

Window
------

A monitor bound beside the locked testbench (not committed) printed each change of
``diff_valid`` and each beat with ``diff_eol``, and each input word with ``pix_eol``, in the
workload run on the RTL with the project's simulator at 7.5 ns. The last word of an input row
is taken every 76 cycles for all 430 rows of the run. The output comes in three swaths of 23,
13 and 13 rows. In each swath ``diff_valid`` rises every 76 cycles and stays high for 64
beats. The first swath's rows start at the ``clk`` edges from 73,541.25 ns to 86,081.25 ns,
570 ns apart, each 15 cycles after the edge that takes the last word of an input row, from
the swath's 129th row on. The RTL of release 4.0 and of release 5.0 (which release 5.1 keeps) gave
the same lines.

The window holds rows 2 to 21 of the first swath, which leaves out the swath's first and last
rows. It starts 2.25 ns before the edge at 74,111.25 ns that puts out row 2's first beat and
ends 2.25 ns before the edge that puts out row 22's.

.. list-table::
   :header-rows: 1

   * - from_ns
     - to_ns
     - length
     - rows
   * - 74,109
     - 85,509
     - 11,400 ns, 1,520 cycles
     - 20

Sign-off's own run of the bench agrees. Its activity file gives ``diff_valid`` a duty of
0.842105 (64 of 76 cycles) and 3.50877e6 toggles a second (20 rows in 11.4 µs), ``pix_valid``
a duty of 0.421053 (32 words in 76 cycles), and three bus accesses fall in the window.

Runs
----

The configuration ``signoff/colusa_c2c_sustained.toml`` sets the window and includes the same
files as the idle power configurations. ``make power-sustained`` runs the power check on it
and then ``scripts/power_breakdown.py`` on the same output, without a goal. The two release
runs were made from clean clones of f7a8a90 and 324c441 with their own builds and a copy of
the configuration.

.. code-block:: text

   signoff run signoff/colusa_c2c_sustained.toml --only power -j 2 --out OUT/signoff
   python3 scripts/power_breakdown.py --sram-liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
       --tsv OUT/power_breakdown_sustained.tsv OUT/signoff REL_BUILD/6_final.v

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - run
     - what ran
     - result
   * - 1
     - the power check on release 4.0's layout (f7a8a90), 245 s, then the script
     - power check passed, 74.95 mW, every pin annotated; 76.82 mW as driven
   * - 2
     - the same on release 5.0's layout (324c441), 254 s, beside run 1
     - power check passed, 55.94 mW, every pin annotated; 75.25 mW as driven
   * - 3
     - ``make power-sustained THREADS=2`` in the clone of 324c441 with the new make
       file and the clone's scripts, its logs and output folder moved to a scratch folder, 287 s
     - 55.945 and 75.252 mW, the figures of run 2
   * - 5
     - ``make power-sustained THREADS=2`` on release 5.1's layout, in the clean clone of
       fb7a730 whose GDS the release run repeated (run record "Release 5.1"), 4 min 41 s
     - power check passed, 56.173 mW; 75.480 mW as driven; clock tree 6.85 mW as driven
       (release 5.0: 6.73 mW), the four lanes 16.75 mW (16.70 mW)
   * - 4
     - runs 1 and 2 with a scratch window over rows 2 to 12 of the second swath, a random
       image (159,609 to 165,879 ns, 11 rows)
     - release 4.0 75.98 mW, 77.85 mW as driven; release 5.0 56.94 mW, 76.24 mW as driven

From run 2:

.. code-block:: text

   PASS  power        4 of 4 items passed, 252 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 74109 to 85509 ns of the run's 249349
   figures: power_mw=55.945

   workload power with the SRAM pins as driven
   figure                              mW
   power check                     55.945
   SRAM macros in the power check  20.463
   SRAM macros as driven           39.770
   power with the SRAMs as driven  75.252

Results
-------

.. list-table:: Power at the sustained row rate and on the whole workload (mW)
   :header-rows: 1

   * - layout
     - power check, window
     - as driven, window
     - power check, workload
     - as driven, workload
   * - release 4.0
     - 74.95
     - 76.82
     - 35.62
     - 36.42
   * - release 5.0
     - 55.94
     - 75.25
     - 12.58
     - 20.00
   * - release 5.1
     - 56.17
     - 75.48
     - 12.78
     - 20.20

The workload figures are those of the run records "Power breakdown of release 4.0", "Levers
of release 5.0", "Release 5.0" and "Release 5.1". At the sustained rate release 5.0 draws 1.56 mW
less than release 4.0 with the pins as driven, and 19.0 mW less in the power check; release 5.1
draws 0.23 mW more than release 5.0, in its clock tree.

.. list-table:: Power by group in the window (mW), runs 1 and 2
   :header-rows: 1

   * - group
     - release 4.0
     - release 5.0
     - step
   * - SRAM macros, pins as driven
     - 41.45
     - 39.77
     - -1.68
   * - lanes, four
     - 17.66
     - 16.70
     - -0.96
   * - clock tree
     - 5.69
     - 6.73
     - +1.04
   * - banks without their macros, four
     - 5.64
     - 5.46
     - -0.18
   * - ``u_pixel_input``
     - 3.20
     - 3.29
     - +0.10
   * - other units and port buffers
     - 3.19
     - 3.30
     - +0.11
   * - total, pins as driven
     - 76.82
     - 75.25
     - -1.56
   * - SRAM macros in the power check
     - 39.58
     - 20.46
     - -19.11
   * - total, power check
     - 74.95
     - 55.94
     - -19.00

The power check's own groups are clock 5.98 and 7.18 mW, sequential 17.38 and 16.84 mW,
macro 39.58 and 20.46 mW and combinational 12.01 and 11.46 mW (release 4.0, then 5.0).

The macros dominate. In the window a macro reads in 47% of its cycles and writes in 5%, and
A_CLK's reads alone draw 34.81 mW as driven on both layouts. The power check weighs each
A_CLK state by the product of the enables' duties. Release 4.0 ties A_REN to the inverse of
A_WEN (duty 0.95), so the check's read figure is close to the driven one (34.72 mW). Release
5.0 drives A_REN from the read enable, and the check counts its reads at half their number
(17.36 mW). Almost all of the check's 19.0 mW step is this weighting. The real gains at the
macros are A_DIN held unless the bank is written (1.78 to 0.30 mW) and no A_CLK edges with
A_REN high and A_MEN low (0.18 mW to none).

The other levers of release 5.0 act on cycles outside a row's window, and at this rate the
lanes are busy in 64 of every 76 cycles. The registers that release 4.0 ran on the free
clock are now gated (free-running 12.19 to 1.09 mW, gated 5.19 to 15.75 mW), but the gates
are open most of the time, so the flip-flops drop only 0.55 mW. The clock tree has 1,274
buffers against 1,062, and the buffers behind the gates now toggle with them: 4.17 mW
against 0.95 mW behind the gates, 2.25 mW against 4.46 mW ahead of them. The clock gates
draw 0.46 mW against 0.29 mW. The multipliers and sums fall from 3.76 to 3.38 mW, and the
crossbars' mux trees stay at about 3.1 mW, since the group select is held only outside the
lane window.

Not checked
-----------

* Release 5.1's layout was run with the make target (run 5) but not broken down group by group
  beside the others; its clock tree draws 0.12 mW more than release 5.0's at this rate, from the
  tighter skew bound.
* The window holds the first swath's periodic image. Rows of the random image (run 4) draw
  about 1 mW more on both layouts. Run 4's configuration is a scratch copy and was not
  committed.
* The window was found in the project's simulator on the RTL. Sign-off's run was checked
  through the duties and toggle rates of ``diff_valid`` and ``pix_valid`` in its activity
  file, not beat by beat.
* The power check ran at the typical corner only, with activity from a run without cell
  delays, so glitch power is not counted. The static IR drop at this power was not run.
* The figure with the pins as driven corrects the macros alone. The rest of the design keeps
  the power check's figures.
