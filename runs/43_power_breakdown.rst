Power breakdown of release 4.0
==============================

Release 4.0 draws 35.62 mW in sign-off's power check on the workload run, at the typical
corner with ``clk`` at 7.5 ns. This record breaks that figure down by unit, by cell class and
by SRAM pin, sizes the levers planned for release 5.0 from it, and gives the block's power
while it idles. Every run read release 4.0's layout (commit f7a8a90), and none changed the
design.

``scripts/power_breakdown.py`` reads a sign-off output folder (``report.json``, the power
check's ``power/instances.tsv`` and ``activity/activity.tcl``), the final netlist and the
macro's typical Liberty, and attributes every instance to a unit and to one class. Repair
buffers and hold cells go to the unit that drives their net, traced back through other
buffers. Clock buffers are found by tracing each register, gate and SRAM clock pin back to its
port. A flip-flop is free-running when its clock pin toggles at its root clock's rate
(2.667e8 toggles a second on ``clk``). The script fails on a missing file, an unparsed line,
an instance that the netlist and the table do not share, and classes that miss the total or
the report's ``power_mw`` by more than 0.1%.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - run
     - what ran
     - result
   * - 1
     - ``scripts/power_breakdown.py`` (dcc46ca) on the power check's output of release 4.0's release run
       (run record *Release 4.0*, run 3), with its ``6_final.v`` and
       ``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib``
     - classes add up to 35.618 mW, the report's figure; the clock, sequential, macro and
       combinational groups equal the report's 5.183, 12.073, 9.688 and 8.674 mW
   * - 2
     - ``make -o build/colusa_c2c/6_final.def power-idle THREADS=3`` in a scratch copy with the
       configurations of 47801bb, whose build folder links release 4.0's synthesized netlist,
       final DEF and GDS, 7 min 15 s
     - both power checks passed; 27.07 mW enabled and waiting for a swath, 15.13 mW with
       CTRL.enable 0; SIGNOFF PARTIAL, since ``--only power`` leaves the other checks out
   * - 3
     - run 2's configurations with other windows, as scratch copies: the workload from
       246,600 to 247,600 ns, the memory test from 150 ns to ``mbist_start_ns``
     - 26.95 mW and 15.09 mW
   * - 4
     - the script on run 2's two outputs
     - classes add up to each total

Where the power goes
--------------------

The table gives each class in the workload and in the two idle windows described below. The
power check's clock group is the clock buffers and gates, its sequential group the
flip-flops, and its combinational group all other cells.

.. list-table:: Power by cell class (mW)
   :header-rows: 1

   * - class
     - cells
     - workload
     - enabled, idle
     - CTRL.enable 0
   * - flip-flops, free-running
     - 1,409
     - 10.42
     - 11.84
     - 8.33
   * - SRAM macros
     - 8
     - 9.69
     - 0.40
     - 0.38
   * - clock buffers
     - 1,062
     - 4.95
     - 4.75
     - 4.74
   * - multipliers and sums (lanes' ``u_forward`` and ``u_back``)
     - 10,777
     - 2.31
     - 2.44
     - 0.00
   * - crossbar, mux tree to the tap registers
     - 1,320
     - 2.14
     - 3.31
     - 0.00
   * - repair buffers
     - 6,716
     - 2.12
     - 0.81
     - 0.31
   * - flip-flops, gated
     - 3,864
     - 1.65
     - 0.78
     - 0.56
   * - other logic
     - 7,498
     - 0.82
     - 0.94
     - 0.08
   * - group select and crossbar, first-level muxes
     - 768
     - 0.46
     - 0.80
     - 0.00
   * - group select, slot decode and its buffers
     - 206
     - 0.37
     - 0.37
     - 0.37
   * - hold delay cells
     - 694
     - 0.33
     - 0.23
     - 0.11
   * - clock gates
     - 112
     - 0.24
     - 0.22
     - 0.23
   * - crossbar, other
     - 372
     - 0.14
     - 0.18
     - 0.03
   * - tie, spare, fill and antenna cells, capture register buffers
     - 79,979
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 114,785
     - 35.62
     - 27.07
     - 15.13

In the window with CTRL.enable 0, 12 gated flip-flops had their gates open in every cycle and
count as free-running (1,421).

.. list-table:: Power by unit (mW), repair buffers with the unit that drives them
   :header-rows: 1

   * - unit
     - cells
     - workload
     - enabled, idle
     - CTRL.enable 0
   * - lanes, ``u_forward`` and ``u_back`` (8)
     - 12,453
     - 6.38
     - 7.11
     - 3.29
   * - lanes, ``u_crossbar`` (4)
     - 3,067
     - 5.10
     - 7.23
     - 1.67
   * - lanes, own logic (4)
     - 875
     - 1.79
     - 2.22
     - 0.91
   * - SRAM macros (8)
     - 8
     - 9.69
     - 0.40
     - 0.38
   * - banks, own logic and SRAM wrappers (4)
     - 4,598
     - 1.91
     - 1.47
     - 0.91
   * - banks, memory test collars (8)
     - 2,384
     - 0.05
     - 0.05
     - 0.03
   * - clock tree
     - 1,062
     - 4.95
     - 4.75
     - 4.73
   * - ``u_pixel_input``
     - 2,371
     - 3.19
     - 1.11
     - 1.18
   * - ``u_correlator``
     - 727
     - 0.52
     - 0.65
     - 0.18
   * - top-level logic (slot decode, coefficient read mux)
     - 2,852
     - 0.51
     - 0.51
     - 0.45
   * - ``u_diff_output``
     - 511
     - 0.38
     - 0.39
     - 0.30
   * - ``u_cascade``
     - 301
     - 0.37
     - 0.36
     - 0.33
   * - ``u_control``
     - 2,302
     - 0.27
     - 0.31
     - 0.27
   * - buffers driven by ports
     - 3,258
     - 0.24
     - 0.23
     - 0.21
   * - ``u_row_sequencer``, ``u_coef_table``, ``u_core_reset``
     - 1,866
     - 0.28
     - 0.29
     - 0.26
   * - spare, fill and antenna cells
     - 76,150
     - 0.00
     - 0.00
     - 0.00

The four lanes draw 3.27 to 3.38 mW each on the workload and the four banks 2.84 to 2.94 mW
with their macros. Of the 1,067 repair buffers of ``u_pixel_input`` (1.38 mW), 1,008 (1.31 mW)
carry the write data from its ``head_north`` and ``head_south`` registers to the A_DIN pins of
all eight macros.

Flip-flops
~~~~~~~~~~

.. list-table:: Flip-flops on the workload
   :header-rows: 1

   * - unit
     - free-running
     - mW
     - gated
     - mW
   * - lanes (288 in the crossbars, 576 in the interpolators, 160 in the lanes)
     - 1,024
     - 7.75
     - 280
     - 0.07
   * - banks
     - 108
     - 0.84
     - 1,856
     - 0.52
   * - ``u_pixel_input``
     - 79
     - 0.71
     - 276
     - 0.86
   * - ``u_diff_output``
     - 52
     - 0.30
     - 25
     - 0.00
   * - ``u_correlator``
     - 31
     - 0.23
     - 26
     - 0.03
   * - ``u_cascade``
     - 28
     - 0.23
     - 54
     - 0.08
   * - ``u_control`` (46 of the free ones on ``hclk``)
     - 57
     - 0.19
     - 218
     - 0.06
   * - ``u_row_sequencer``, ``u_coef_table``, ``u_core_reset``
     - 30
     - 0.17
     - 1,129
     - 0.02
   * - total
     - 1,409
     - 10.42
     - 3,864
     - 1.65

A free-running flip-flop costs about 5.7 µW for its clock alone: the 1,024 of the lanes drew
5.82 mW in the window with CTRL.enable 0, where their data held. A fit over all 5,158
``sg13g2_sdfrbpq_1`` of the workload gives 0.038 pJ a clock cycle and 0.063 pJ an output
toggle (0.69 µW rms residual). Of the lanes' 7.75 mW, about 5.8 mW is clock and 1.9 mW data.

The clock buffers ahead of the gates draw 4.46 mW: 1.51 mW in 116 trunk buffers, the rest in
leaf buffers. Shared out over the pins they drive, the leaves of the lanes' free-running
registers draw 1.57 mW, those of the correlator and the difference output 0.16 mW. The root
delay cells draw 0.013 mW. The 690 buffers behind the existing gates draw 0.20 mW.

Group select
~~~~~~~~~~~~

Synthesis flattened each bank's quarter select into the lanes' crossbars. The capture
registers ``forward_north`` to ``center_south`` drive the crossbars' first-level AOI cells
directly, and each bank's decode of ``access_slot`` sits in the top level and reaches all four
lanes through repair buffers. The select therefore switches inside the crossbars: the decode
steps in every cycle and picks another stale quarter of the held capture registers, the tap
registers load it, and the multipliers, sums, differences and correlator follow. The script
traces the select from the capture registers forward and from ``access_slot`` to the crossbar
cells.

.. list-table:: Group select and crossbar muxes (mW)
   :header-rows: 1

   * - part
     - cells
     - workload
     - enabled, idle
     - CTRL.enable 0
   * - slot decode and its buffers (banks 0 to 3: 0.088, 0.091, 0.102, 0.088 mW)
     - 206
     - 0.37
     - 0.37
     - 0.37
   * - first-level muxes, 192 a bank (0.104, 0.099, 0.140, 0.112 mW)
     - 768
     - 0.46
     - 0.80
     - 0.00
   * - mux tree to the tap registers, all banks
     - 1,320
     - 2.14
     - 3.31
     - 0.00
   * - total
     - 2,294
     - 2.96
     - 4.47
     - 0.37

With CTRL.enable 0 right after reset, the capture registers hold zeros and the stepping decode
moves nothing downstream. With the rows of the last swath held (enabled, idle), the lanes draw
16.6 mW, more than on the workload (13.3 mW), since stale quarters differ more from cycle to
cycle than the rows of an image.

SRAM macros
~~~~~~~~~~~

The macros' power is computed from each pin's toggle rate and the Liberty's internal energy
at the typical corner (``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``, scalar tables). Each
toggle costs the mean of the rise and fall energies, so an A_CLK cycle costs its rise energy.
The Liberty's A_CLK states are 80.016 pJ for a write (A_MEN, A_WEN, not A_REN), 68.897 pJ for
a read (A_MEN, A_REN, not A_WEN), 91.423 pJ with A_MEN, A_WEN and A_REN, 0.3537 pJ with A_REN
alone, 2.1267 pJ and 0.5537 pJ with A_WEN high and A_MEN low, and 0 otherwise. A_DIN costs
0.2260 and 0.1028 pJ (rise, fall) with A_MEN high and 0.2319 and 0.0978 pJ with it low, A_ADDR
0.0098 and 0.0049 pJ (A_MEN high) and 0.0094 and 0.0018 pJ, A_MEN 0.1725 and 0.0055 pJ, and
the leakage is 396 nW a macro.

The RTL ties A_REN to the inverse of A_WEN, and A_WEN is high only with A_MEN while no memory
test runs. Each rising edge is then a write (A_WEN's duty), a read (A_MEN's duty less A_WEN's)
or an idle edge with A_REN high. The power check instead weighs each state by the product of
the three enables' duties, as a static analysis does without their correlation. The script
gives both, and the second reproduces the instance table to 0.1%.

.. list-table:: SRAM macros by pin, eight macros
   :header-rows: 1

   * - pin
     - toggles or edges a second
     - mW, states as driven
     - mW, the power check's weights
   * - A_CLK, write
     - 5.52e7
     - 4.416
     - 0.525
   * - A_CLK, read
     - 5.66e7
     - 3.899
     - 6.925
   * - A_CLK, A_MEN low
     - 9.55e8
     - 0.338
     - 0.405
   * - A_DIN
     - 1.08e10
     - 1.783
     - 1.783
   * - A_ADDR
     - 3.37e9
     - 0.019
     - 0.019
   * - A_MEN, A_WEN, A_REN
     - 3.61e8
     - 0.014
     - 0.014
   * - leakage, A_DOUT load
     -
     - 0.017
     - 0.017
   * - sum
     -
     - 10.486
     - 9.688
   * - instance table
     -
     - 9.688
     - 9.688

As driven, the macros draw 10.49 mW, 0.80 mW more than the power check counts. The check
counts reads at 1.8 times and writes at 0.12 times their number. A_DIN draws 1.78 mW because
the write data reaches all eight macros, whichever bank is written.

With A_MEN low at 133.33 MHz, a macro draws 47.56 µW while A_REN is high (0.3537 pJ a cycle
and its leakage), 0.38 mW for eight, and 0.40 µW with A_REN low, 3.2 µW for eight. The idle
windows' macro figures, 0.40 and 0.38 mW, are this state.

Levers of release 5.0
---------------------

The workload keeps the lanes busy only while ``diff_valid`` is high, 9.4% of its cycles (its
duty in the activity file), since most of its 249 µs go to filling the line buffer for three
swaths and only 49 rows come out. A register or select that is held outside its row's window
is therefore still for about 90% of the run. Each window below is taken as the row's 64 beats
and the lanes' six pipeline stages, about 10% of the cycles. The estimates rest on the
workload's averages and assume that the power a lever acts on is spent evenly over the
cycles. The enabled idle window spends more on the lanes than the workload's average, so the
true gains may be somewhat larger.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - lever
     - power it acts on in the workload
     - estimate of the gain
   * - group select held outside its read window
     - the select's 2.96 mW (slot decode 0.37, first-level muxes 0.46, mux tree 2.14), and the
       data it drives on: multipliers and sums 2.31, the lanes' other logic and buffers 0.39,
       output toggles of the lanes' free-running registers 1.93, correlator and difference
       output 0.42; 8.0 mW
     - about 7 mW, since nothing of it moves outside the read windows with the select held
   * - A_REN from the read enable
     - idle A_CLK edges, 0.34 mW as driven
     - 0.34 mW. The power check's macro figure falls by 6.95 mW instead (see below)
   * - A_DIN held unless the bank is written
     - A_DIN pins 1.78 mW and their 198 hold cells 0.10 mW; the write-data buffers from
       ``u_pixel_input`` 1.31 mW
     - about 1.2 mW with the hold at the macros (three quarters of the pins' toggles, less
       about 0.2 mW for 512 registers that load with their bank's writes); about 2.2 mW if each
       bank's write data is held at the source, since the 1,008 buffers then toggle a quarter
       as often
   * - clock gating of the lane pipelines, correlator and difference output
     - the clock of their 1,107 free-running registers 6.30 mW and their share of the leaf
       buffers 1.73 mW; 8.0 mW
     - about 7 mW on top of the group select's, with about 20 new gates drawing 0.04 mW. On its
       own, the gated tap registers also stop the multipliers and sums, about 3 mW more, but
       not the crossbar
   * - clock tree
     - buffers ahead of the gates 4.46 mW, of which 1.73 mW moves behind the new gates
     - about 0.4 mW from leaf clustering and sizes; the root chain draws 0.013 mW, so the
       insertion window's floor costs almost nothing
   * - hold repair
     - 694 delay cells 0.33 mW, 0.23 mW of it on SRAM inputs (A_ADDR 0.125, A_DIN 0.102)
     - about 0.1 mW beyond the A_DIN lever
   * - power recovery
     - internal power of logic and repair buffers above the smallest size, 0.25 mW
     - below 0.1 mW. Switching power, which sizing leaves, is 80% of these cells' power

The group select and the clock gating each meet the 3.6 mW cut alone. Together with the SRAM
pins they take about 15.5 mW off the workload's 35.6 mW. At a sustained row rate (64 of every
76 cycles busy) the group select and the clock gating would each give 1 mW or less, so their
gain here rests on the workload's long fill.

The power check weighs A_CLK's states by the product of the enables' duties. With A_REN driven
from the read enable, the duty of A_REN falls from 0.948 to 0.053 a macro, and the check's
product for a read falls with it although every read still has A_REN high. The script gives
A_CLK on the workload's accesses as 8.65 mW as built and 8.32 mW with A_REN from the read
enable as driven, and 7.86 mW and 0.90 mW with the check's weights. That lever alone would
take 6.95 mW off the goal's figure, 6.6 mW of it not a real saving. Release 5.0's record must
therefore give the macros' power as driven beside the check's figure, from this script.

Idle power
----------

Two locked testbench runs idle long enough. The windows were found by simulating the runs on
the RTL with a monitor beside the locked testbench that printed reset, CTRL.enable, the memory
test's busy state, pixel transfers, output beats, SRAM accesses and bus accesses at each
change (not committed). Sign-off's simulator counted 74 register accesses in the workload
where the project's counted 73, so the windows keep well clear of activity. Their activity files confirm the states: ``pix_valid``,
``diff_valid`` and every macro's A_MEN do not toggle, and the enable register's output holds
1 and 0.

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 24

   * - state
     - run and window
     - release 4.0
     - estimate after the levers
   * - enabled, waiting for a swath
     - ``test=workload`` from 246,600 to 249,000 ns (320 cycles from about 430 ns after the
       last output beat, with the bench's final register reads),
       ``signoff/colusa_c2c_idle_enabled.toml``
     - 27.07 mW
     - about 7.3 mW
   * - the same, without the reads
     - 246,600 to 247,600 ns
     - 26.95 mW
     -
   * - CTRL.enable 0
     - ``test=mbist`` from 75 ns to ``mbist_start_ns`` (309 ns, 31 cycles after the core reset,
       one read of MBIST.ready), ``signoff/colusa_c2c_idle_disabled.toml``
     - 15.13 mW
     - about 6.4 mW
   * - the same, later start
     - 150 ns to ``mbist_start_ns``
     - 15.09 mW
     -

Enabled and idle, the lanes draw 16.6 mW, the clock tree 4.75 mW and the free-running
flip-flops outside the lanes 2.7 mW. With CTRL.enable 0 after a reset the capture registers
hold zeros, so the lanes draw only their clocks (5.9 mW). If CTRL.enable is cleared after a
swath, the capture registers keep its rows and the block draws about as much as the enabled
idle window, since the slot counter runs in both states. The estimates after the levers take
off the select's and lanes' data, the clocks of the registers that the new gates would hold
(8.0 mW) and the macros' idle edges. What is left is the clock tree ahead of the gates, the
other free-running registers and the existing gates.

The compact limits that both configurations include carry no power goal, and ``make
power-idle`` ran only the power check, so the goals check did not run. Both power checks
passed, with all 130,712 pins annotated.

Checks on bad inputs
--------------------

``scripts/power_breakdown.py`` exited 1 on each of these inputs, built in scratch folders:

.. list-table::
   :header-rows: 1

   * - bad input
     - what it gave
   * - ``instances.tsv`` cut after 4,000,000 bytes, in the middle of a line
     - ``FAIL .../instances.tsv:80581: internal, switching and leakage do not add up to the total``
   * - ``instances.tsv`` cut after 80,000 whole lines
     - ``FAIL lane[0].u_lane.u_back._1888_ of the netlist is not in the instance table``
   * - no ``activity.tcl``
     - ``FAIL cannot read .../activity/activity.tcl: No such file or directory``
   * - one activity line without its duty
     - ``FAIL .../activity.tcl:5000: unparsed line``
   * - the memory test power case's ``report.json`` beside the workload's table
     - ``FAIL classes add up to 35.6182 mW against power_mw 98.44445166725953 in report.json``
   * - an SRAM Liberty that does not exist
     - ``FAIL cannot read /nonexistent.lib: No such file or directory``

Not checked
-----------

* The lever estimates are not runs. Each lever must be sized again on the trial's breakdown.
* The split of a flip-flop's power into clock and data rests on the window with static data
  and on a fit with a 0.69 µW residual. The share of each leaf buffer is divided evenly over
  the pins it drives.
* The per-bank split of the group select holds for the decode and the first-level muxes only.
  The mux tree mixes all four banks.
* The window with CTRL.enable 0 is 31 cycles long and follows a reset, so it holds no image
  data. A longer window with the enable cleared after a swath has no locked run: the longest,
  13.1 µs in ``test=mbist_faults,mbist_rules``, lies 1.66 ms into the run, where the two
  simulators' timing differs (the run counts 8,641 register accesses in sign-off's simulator
  and 8,637 in the project's).
* Glitch power is not counted, as the power check notes, since its activity comes from a run
  without cell delays.
