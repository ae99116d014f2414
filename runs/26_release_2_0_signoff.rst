Sign-off of release 2.0
=======================

The memory test's RTL (run record *Memory test: RTL, model and testbench*), the spare cells
and the pin contract (*Spare cells and the pin contract*) and the constraints and power case
(*Memory test power case*) were merged on main and built to GDS in one build folder with
``THREADS=8``. ``make signoff SIGNOFF_FLAGS=--record`` on commit 7d58219 gave SIGNOFF PASS
with 29 checks passed (frozen, rebuilt, levels and faults have nothing to judge, and record
wrote the 17 figures of ``runs/signoff.csv``). The whole sign-off with the release bars from
a clean checkout is in run record *Release 2.0*.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 365 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  power        4 of 4 items passed, 609 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  lvs          10 of 10 items passed, 945 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1210 s
   SIGNOFF PASS colusa_c2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run record *Sign-off of the closure*)
     - release 2.0
   * - setup slack, slow corner
     - +1.030 ns
     - +0.994 ns
   * - hold slack, slow and fast corners
     - +0.338 ns, +0.092 ns
     - +0.344 ns, +0.088 ns
   * - ``shift`` setup and hold
     - +2.147 ns, +0.100 ns
     - +1.913 ns, +0.088 ns
   * - cells after synthesis, placed cells
     - 23,527, 31,737
     - 26,108, 34,720 (884 of them spares)
   * - cell area, utilization
     - 571,489 µm², 53.7%
     - 623,698 µm², 55.3%
   * - flip-flops, clock gates, gated flip-flops
     - 4,892, 102, 3,484
     - 5,272, 112, 3,864
   * - ``clk`` insertion at the slow corner
     - 2.202 to 2.503 ns
     - 2.166 to 2.527 ns, 16 SRAM clock pins included
   * - IR drop, power on the workload
     - 0.048%, 30.9 mW
     - 0.046%, 30.8 mW
   * - IR drop, power with the memory test's activity
     -
     - 0.041%, 86.6 mW (64.2 mW in the SRAMs)
   * - coverage, mutants
     - 99.7% / 99.2%, 27 of 30 and 17 of 20
     - 99.65% / 99.04%, 27 of 30 and 16 of 20

Every own script passed: four-state simulation (0 unknown samples on 11 control outputs),
scan shift (9 chains of 5,272 flip-flops, 8 of 647 or 648 and one of 92), clock insertion
(0.361 ns of skew, every sink within 2.15 to 2.55 ns), the Liberty check (0.010 ns worst over
5,024 arcs in 5 models), budgets, the pin comparison (263 pins equal to the released map)
and the floorplan check on the routed database (52 complete spare groups, the farthest logic
cell 151.4 µm from a group). The memory test's power case passed on the final layout
(86.56 mW, 0.041%) and the own check on the placed database (75.90 mW, 0.182% on VSS).

The read path and the memory test's paths
-----------------------------------------

``scripts/path_report.tcl`` times each class at the slow corner on sign-off's extraction.
On release 1.0's layout the same script gave +1.018 ns for the read path, the only class
there.

.. code-block:: text

   class                 setup    hold     worst endpoint
   read_data             0.992    5.832    u_line_buffer.u_bank2.center_south[16]$_DFF_P_/D
   controller_to_collar  3.697    1.040    u_line_buffer.u_bank0.u_south_collar.access_pin$_DFF_PP0_/D
   collar_to_bist_pins   4.385    0.354    u_line_buffer.u_bank3.u_south.u_sram/A_BIST_DIN[31]
   bist_enable           6.930    -        u_line_buffer.u_bank0.u_north.u_sram/A_BIST_EN
   capture_to_compare    3.155    1.193    u_line_buffer.u_bank0.u_south_collar.failing_bit[1]$_DFF_PP0_/D
   collar_to_controller  2.155    1.057    u_control.u_mbist.first_bit[0]$_DFF_PP0_/D

The read path lost 26 ps against release 1.0's worst, which was bit 32 of the same macro's
capture register. Every step of the two paths:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0
     - release 2.0
     - slack change
   * - launch clock at A_CLK (late)
     - 2.471 ns
     - 2.495 ns
     - -24 ps
   * - clock to A_DOUT
     - 6.811 ns
     - 6.782 ns
     - +29 ps
   * - A_DOUT to D, with the slew at D
     - 0.205 ns, 0.077 ns
     - 0.232 ns, 0.161 ns
     - -27 ps
   * - capture clock at CLK (early)
     - 2.413 ns
     - 2.443 ns
     - +30 ps
   * - clock reconvergence credit
     - 0.164 ns
     - 0.157 ns
     - -7 ps
   * - setup time, from the slew at D
     - 0.332 ns
     - 0.359 ns
     - -27 ps

The clock tree is new, and the capture register's clock came 6 ps later against the SRAM's
than in release 1.0. Bit 16's capture register lies farther from its pin than bit 32's did,
so the data reaches it with twice the slew, which costs 27 ps of wire delay and 27 ps of the
flip-flop's setup time, and the macro's shorter clock-to-output gives 29 ps back. The collar
reads the capture register's output, so it adds no load to this path.

Runs that failed
----------------

The first build with the spare cells missed the own insertion check by 3 ps (``clk min
2.147 ns under 2.15 ns``, skew 0.361 ns). The ECO stage's root trim aimed the middle of the
spread within 0.03 ns of 2.35 ns, which keeps 0.15 ns at each end only while the skew is
under 0.34 ns, and its smallest step, one stage more or less, moves the middle by about
0.1 ns. The trim now narrows its tolerance so that both ends keep the margin (0.014 ns at
this skew) and may also change any buffer of the chain to another drive, 10 to 40 ps a step.
The middle came to 0.003 ns off the aim with the port stage changed to a stronger buffer,
and the check passed. A first form of that change named stages by their instance names,
which a removal and its undo change, and stopped with ``invalid command name "NULL"``; the
stages are now named by their place in the chain.

In the recording run ``make mbist-power`` failed because its configuration did not name the
bench's SRAM model, which the bench's package needs (``Import package not found:
'c2c_sram_model_pkg'``), and the floorplan check on the final database failed on
``utilization after placement 97.8%``, which counts the filler cells. The configuration now
names the model, the check reads the routed database before fill, and both passed on the
same layout. Their figures are above.
