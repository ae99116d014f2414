ECO 3 plan
==========

ECO 3 makes release 5.3 as a metal-only change of release 5.2's final routed layout with its
spare cells. A copy that is not the chain head drops its kept local counts and any held west
count at a swath's start, and ID reads revision 5 (0xC2C00504). Main keeps release 5.2's RTL,
model and bench, and ``eco/rtl.patch`` changes a copy of them (``make eco-sources``). The
figures below come from the derivation of the patch (``make eco-patch``), from the ECO stage run
with ``ECO_PLAN_ONLY`` set (``make eco-plan``), and from the timing of release 5.2's final layout
on sign-off's extraction (``eco/net_slack.tcl``). The plan was written after the derivation's
first form of the patch had been routed once, and it was revised twice after that, on the timing
that each layout run gave (run record "ECO 3 sign-off"). This record gives the plan as it now
stands and the earlier forms where they differ.

Changes in the RTL
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``c2c_cascade``
     - ``drop`` is set when the copy is not the chain head and either its own first beat of a
       swath's first output row is in progress (``row_first_beat && row_swath_first``) or, while
       armed, its west port register holds a row-sync with row start and swath start. The kept
       count and the held flag are read through it as ``kept_now`` and ``held_now`` by the
       judgement, the hold, the match, the kept counter, the held flag's next state and the age
       counter's gate. The candidate mux keeps ``held_valid``, since a count is never judged in a
       drop's cycle.
   * - ``c2c_ahb_slave``
     - ``IDENTITY`` bits 15 to 8 read 5

No register is added. At gate level the change is a new next state of 39 compare points of the
derivation's 20,191 (every register input, clock gate input and output): the two bits of
``kept``, ``held_valid``, the four bits of ``held_age``, the eleven of ``oldest_count`` and
``oldest_tag``, the twelve of ``east_count``, ``east_count_valid``, STATUS.chain
(``u_control.u_regfile.status[1]``), the enables of the held, age, oldest, newest and east clock
gates, and ``ahb_hrdata[8]``.

The patch
---------

The drop is joined to the outputs of ``kept[0]``, ``kept[1]`` and ``held_valid`` at the loads
that the patched RTL reads through ``kept_now`` and ``held_now``, off the scan path. Each
register's output and the drop meet in an A21OI, ``!(armed_term * west_start + !register +
first_term)``, with ``armed_term`` the copy armed and not the chain head, ``west_start`` the two
row-sync bits, and ``first_term`` the first beat of a swath's first row with the copy not the
chain head. ``eco/drop_gates.txt`` writes these gates and their spares. ``eco/derive_patch.py``
(ECO 2's derivation, extended) finds the loads to move by trying each subset of a register's
loads, and then checks every compare point in the fan-out of the three registers and the gates
against the patched RTL's synthesis, over 2,048 random states and, for each point whose cones
hold at most 400 cells, with the Z3 solver. The ID's new bit is found as ECO 2 found its bits,
the old next state of ``ahb_hrdata[8]`` joined by an OR2 with the ID read select. That select,
``u_control.u_ahb_slave._029_``, has 8 loads, the kit's fanout limit, so the derivation rebuilds
its AND4 from three AND2 spares on the select's inputs.

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_c15_r2_and2_0``
     - ``west_start``, from the release's buffered copies of ``west_row_sync_port[1]`` and
       ``[0]`` (``remap14038``, ``rebuffer5714``)
   * - ``spare_c16_r2_inv_1``, ``spare_c16_r2_and2_0``
     - ``armed_term``, from ``rebuffer4258`` (CTRL.chain_head) and ``armed``
   * - ``spare_c15_r2_nor2_0``
     - ``first_term``, from ``rebuffer4258`` and ``u_diff_output._365_``, which is low on a
       swath's first beat
   * - ``spare_c15_r2_inv_0``, ``_or2_0``, ``_a21oi_0``
     - ``kept[0]`` through the drop, to 3 loads
   * - ``spare_c16_r2_inv_0``, ``_or2_0``, ``_a21oi_0``
     - ``kept[1]`` through the drop, to 5 loads
   * - ``spare_c15_r1_inv_0``, ``_or2_0``, ``_a21oi_0``
     - ``held_valid`` through the drop, to 3 loads (the judgement, the hold and the age gate;
       its three loads in the candidate mux stay)
   * - ``spare_c08_r4_and2_0``, ``spare_c08_r3_and2_0``, ``spare_c08_r2_and2_0``,
       ``spare_c08_r3_or2_0``
     - ``ahb_hrdata[8]`` high on an ID read

17 spares in 7 of the 53 groups: 4 AND2, 4 inverters, 3 OR2, 3 A21OI, 1 NOR2 at the east edge
and 3 AND2 and an OR2 by the AHB-Lite slave. 12 loads move, none is left without a driver, and
no release cell is left driving nothing.

Nets and layers
---------------

42 nets are routed again: the 17 outputs of the used spares, the 12 tie nets that their inputs
leave, and 13 release nets that gain or lose loads (the three register outputs, ``armed``'s
output, ``net5714``, ``net14032``, ``net4258``, ``u_diff_output._020_``, four terms of the ID
read select and ``ahb_hrdata[8]``'s old next state). Their release 5.2 wires lie on Metal2 to
Metal5 with Via1 to Via4, so the changed nets are routed on Metal2 to Metal5. TopVia1, TopMetal1,
TopVia2 and TopMetal2, the pins and the grid above Metal5 stay as they are. No cell is added,
removed, moved or resized, fill included.

``signoff/colusa_c2c_eco3.toml`` includes the locked low-power limits and holds a ``[frozen]``
table with release 5.2's final DEF as its start (ports, base layers, pins, pin order, outline
and clock tree kept, TopVia1 to TopMetal2 unchanged) and the goals of 0 cells added, removed,
moved or resized and at most 42 nets routed again.

Release 5.2's slack on the paths that the drop joins
----------------------------------------------------

Setup at the slow corner and hold at the fast corner, with the functional constraints, on
sign-off's extraction of release 5.2's final layout (``eco/net_slack.tcl``). A net's figure is
the worst path through its driver.

.. list-table::
   :header-rows: 1

   * - net or path group
     - setup (ns)
     - hold (ns)
   * - ``kept[0]`` output (``_3492_``)
     - +4.116
     - +0.197
   * - ``kept[1]`` output (``_3493_``)
     - +4.037
     - +0.148
   * - ``held_valid`` output (``_3515_``)
     - +2.601 (through the candidate mux and the adder)
     - +0.207
   * - ``armed`` output (``_3545_``)
     - +3.044
     - +0.197
   * - ``west_row_sync_port[0]`` at the east edge (``net5714``)
     - +1.850
     - +1.378
   * - ``west_row_sync_port[1]`` at the east edge (``net14032``)
     - +2.729
     - +1.180
   * - chain head (``net4258``)
     - +4.747
     - +0.580
   * - first beat of a swath's first row (``u_diff_output._020_``)
     - +2.622
     - +0.609
   * - from the west port register to the cascade's registers and gates
     - +1.850
     - +1.140
   * - from the row sequencer to the cascade's registers and gates
     - +1.016
     - +0.521
   * - from ``kept`` and ``held_valid`` to the cascade's registers and gates
     - +2.601
     - +0.280

The timing of the join is the plan's risk. Release 5.2's paths bring the west port register's
bits to the east edge about 6.4 ns after the clock edge at the slow corner (``rebuffer5714``'s
output at 5.88 ns, 1.59 mm from the east edge) and the first-beat term to
``u_diff_output._365_`` at 2.38 mm by 6.6 ns, while the paths from ``kept`` to its registers take
2.34 ns and the judgement (``_5570_``) must settle by 7.40 ns. A join at the registers' outputs
therefore had no slack to spare on this layout; the run record "ECO 3 sign-off" gives what the
three forms of the join gave.

Earlier forms
-------------

1. The derivation's own form: the keep term ``!drop`` copied from the patched synthesis (a
   NAND3 and an A21O, rebuilt as four spares between 1.9 and 2.7 mm), joined by one AND2 to all
   functional loads of each register, the candidate mux's included, with the ID read's logic
   copied whole (12 spares) before the derivation learned to rebuild a full select from its
   driver. 11 spares once the ID took 4, 34 nets.
2. ``eco/drop_gates.txt`` with the row-sync term carried east from a NAND2 at the west port
   register through seven inverters at every second group of the central band, and the A21OI
   join above: 24 spares, 57 nets.
3. The present form, with the row-sync term taken from the release's own buffered copies at the
   east edge: 17 spares, 42 nets.
