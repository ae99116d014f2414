Clock gating
============

The specification asks for clock gating throughout. Up to run 13 the only gates were the 24
of the bank capture registers, and every other register with a load enable was clocked
every cycle through a hold multiplexer. Commit 741c0eb put every register group whose load
enable is low for most cycles behind a gate of its own (``c2c_clock_gate``, the kit's
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable), and took out the group's hold
multiplexer. Groups loaded nearly every cycle, groups of three flip-flops or fewer and the
synchronizers stay on the free clock. The plan lists every gated group with its enable and
its share of cycles, and every ungated group with its reason (section Clock gating).

Before the bench passed, flip-flops behind closed gates came out of a simulation start with
the core reset already low uncleared, since an asynchronously reset register in simulation
is cleared only on an edge. The core reset now also opens the gates of the registers that
it clears (62 of the 102 gates), and sign-off's recovery and removal checks cover the
release edge at those registers. The outline stays at the die of RTL freeze: the floorplan
had sized the die from the cell area, which the smaller gated netlist would have shrunk to
3659.04 by 914.76 µm, so ``flow/floorplan.tcl`` now fixes it at 3689.28 by 922.32 µm.
A crossing bound from the held request to the gates of the core clock came with it, since
the held index now decodes gate enables (``constraints/func.sdc``).

The before column is the layout of runs 12 and 13 (RTL 4638d2d), rebuilt with the same
flow. The after column is the layout of commit ddcf72f, which holds the gating, the AHB-Lite
slave's reset crossing and the closure's flow changes (`sign-off of the closure
<17_closure_signoff.rst>`_ has its sign-off). Gated flip-flops are counted in the routed
netlist by ``scripts/gated_flops.py``. Power is sign-off's own figure on the bench's
``workload`` run at the typical corner, from ``signoff run --only power`` on each layout
(before: run 12).

.. list-table::
   :header-rows: 1

   * - figure
     - before (RTL 4638d2d)
     - after (ddcf72f)
   * - flip-flops behind a clock gate
     - 1,536 of 4,889 (31.4%)
     - 3,484 of 4,892 (71.2%)
   * - clock gates
     - 24
     - 102
   * - cells after synthesis
     - 27,217
     - 23,535
   * - area after synthesis, SRAMs included
     - 1,649,878 µm²
     - 1,619,520 µm²
   * - utilization at the floorplan, same die
     - 52.1%
     - 51.2%
   * - cells placed
     - 33,076
     - 29,304
   * - cells routed, without fill
     - 34,678
     - 31,737
   * - power on the workload, typical corner
     - 41.9 mW
     - 30.9 mW

The three flip-flops added after gating are the AHB-Lite slave's synchronized copy of the
core reset state and its request block (``doc/interface.rst``, Clocks and resets). Power
falls by a quarter, most of it in the clock tree below the coefficient table, the
interpolators' coefficient registers and the write buffer, whose gates are closed on most
cycles of the workload. The activity comes from a simulation without cell delays, so glitch
power is left out of both figures.

The gates changed the clock tree's spread little: on the gating branch alone, before the
root trim of the closure, ``clk`` went from 2.089–2.436 ns to 2.153–2.479 ns at the slow
corner and the skew from 0.346 to 0.327 ns. Sign-off's slack check includes the clock
gating checks of all 102 gates, and its clocks check the skew of the gated port registers
(``east_count`` and its tag), which stays within the limit. The figures of the finished
layout are in the closure's record.

Not measured: the power of the gated design at the slow corner, and the enables' shares
under other workloads than the bench's.
