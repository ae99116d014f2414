Memory test power case
======================

Review case 12 showed that a memory test run keeps every SRAM busy in every cycle, so power
and static IR drop are judged a second time with the activity of the bench run ``mbist``.
This run took both cases, functional and memory test, on the placed and on the final
database of one build of main at 7d58219 (the memory test's RTL, bench and spare cells), with
the specification's 3% per rail.

Sign-off's power and IR checks read only a routed layout. With the placed DEF as the
layout of a scratch configuration, both stopped at extraction::

   ERROR power        0 of 1 items passed, 144 s
           error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log
   ERROR ir           0 of 1 items passed, 144 s

The placed case is therefore judged by the project's own check, ``scripts/power_drop.tcl``
(``make power-mbist-placed``). It simulates the bench run on the placed netlist, gives each
net's toggles and time at 1 to the pins on it, takes power at the typical corner on
placement estimates with ideal clocks, and solves the drop on both rails with sign-off's
feed points (``signoff/power_sources.toml``). The same check ran on the final database, next
to sign-off's figures, so that its error is known.

Figures
-------

The memory test's window runs from ``mbist_start_ns`` to ``mbist_end_ns`` of the run, 309 ns
to 105,269 ns. The functional case takes the whole ``workload`` run, 282.5 µs.

.. list-table::
   :header-rows: 1

   * - case
     - database and method
     - power
     - SRAMs
     - drop VDD
     - drop VSS
   * - functional
     - final, sign-off
     - 30.83 mW
     - 8.52 mW
     - 0.046%
     - 0.042%
   * - functional
     - final, own check
     - 24.60 mW
     - 7.49 mW
     - 0.189%
     - 0.177%
   * - functional
     - placed, own check
     - 21.40 mW
     - 7.48 mW
     - 0.187%
     - 0.173%
   * - memory test
     - final, sign-off
     - 86.56 mW
     - 64.16 mW
     - 0.041%
     - 0.037%
   * - memory test
     - final, own check
     - 79.90 mW
     - 64.20 mW
     - 0.142%
     - 0.161%
   * - memory test
     - placed, own check
     - 75.90 mW
     - 64.10 mW
     - 0.173%
     - 0.182%

A run draws 64.2 mW in the SRAMs, 8.0 mW a macro, against 8.5 mW for all eight in the
functional workload, and the block draws 2.8 times its functional power. The drop stays far
below the limit, since the chip's feed points lie over the SRAM rows as over the rest of the
core. Sign-off's worst VDD point moved into an SRAM (``u_line_buffer.u_bank3.u_south.u_sram``,
0.497 mV).

On the final database the own check finds the SRAMs' power within 0.1% of sign-off's for the
memory test and 12% under it for the workload, and the whole block 8% and 20% under, mostly
in the clock tree and the flip-flops, which it times with ideal clocks on estimated wires.
Its drop is three to five times sign-off's, with a coarser model of the grid (94,919
resistors on VDD against sign-off's 244,202). As a stand-in for the placed database it is
therefore pessimistic on the drop and about 12% optimistic on power, and 12% more current
would still leave the placed drop near 0.20%.

The largest currents of sign-off's memory test solution over the SRAM rows are 0.193 mA on
a Metal5 segment, 0.105 mA through a Via4 array and 0.267 mA through a TopVia1 array, against
the limits of 3.6 mA, 4.8 mA and 4.2 mA that the design plan, section Power grid, derives
for every macro accessed in every cycle at the fast corner.

Checks on bad inputs
--------------------

``scripts/power_drop.tcl`` failed on the placed database with a copy of the feed points that
kept one point on each rail::

   power_drop: VDD drop 99.885 mV, 8.324%, at u_line_buffer.u_bank3.south_address\[0\]$_DFF_P_ (3275.5720, 218.7480)
   power_drop: VSS drop 93.323 mV, 7.777%, at lane\[3\].u_lane.u_crossbar._0896_ (3234.4900, 412.1780)
   FAIL power_drop 8.324% VDD, 21.40 mW (VDD 8.324% over 3.0%, VSS 7.777% over 3.0%)

It also failed with an activity file of another design (``FAIL power_drop none STA-0169``)
and with no activity file. ``make mbist-power`` failed while the bench had no run ``mbist``
(``SIGNOFF FAIL``, exit 1).

The clock insertion check now counts each SRAM's A_BIST_CLK with the registers, 5,196 sinks
on ``clk`` of which 16 are SRAM clock pins, and passes at 2.166 to 2.527 ns with 0.361 ns of
skew. It failed on a copy of this DEF with one A_BIST_CLK pin taken off its clock net (``1
register or SRAM clock pins are reached by neither clock``). A first form of the change also
failed on the layout built before the memory test, whose A_BIST_CLK pins are tied low (``clk
does not reach 8 SRAM clock pins``).

Runs that failed
----------------

The first build of this branch, still on release 1.1's logic, stopped in the ECO stage::

   eco: hclk root remove, -0.054 ns from the aim on estimates
   [ERROR ODB-0368] Attempt to change master of dont_touch instance hclk_root_delay13239

A trial removal of the root stage had put the stage back as a new dont_touch buffer, and the
next trial's swap of that buffer was refused. The swap now clears the mark for the swap and
restores it (commit 3cdbd50), and the stage then chose the removal.

Not run
-------

Every figure above comes from main's bench with its own SRAM model in place of the kit's. A
first pass with the bench of branch ``bench`` at 0c92d60, before it reached main and before
the spare cells, gave 87.06 mW and 0.041% at sign-off and the same placed figures. Sign-off's
whole run, the timing models and the DRC decks were not run on this build. Sign-off's timing
of that earlier layout (slack, sdc, constrained and exceptions, the index row's figures)
passed, with the bounded A_BIST_EN path at +7.009 ns of its 8.51 ns at the slow corner and
the other BIST pins at +4.560 ns setup (slow) and +0.091 ns hold (fast) against A_BIST_CLK.
