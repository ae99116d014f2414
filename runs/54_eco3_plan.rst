ECO 3 plan
==========

ECO 3 makes release 5.3 as a metal-only change of release 5.2's final routed layout with its
spare cells. A copy that is not the chain head drops its kept local counts and any held west
count at a swath's start, and ID reads revision 5 (0xC2C00504). Main keeps release 5.2's RTL,
model and bench, and ``eco/rtl.patch`` changes a copy of them (``make eco-sources``). The
figures below come from the derivation of the patch (``make eco-patch``), from the ECO stage run
with ``ECO_PLAN_ONLY`` set (``make eco-plan``), and from the timing of release 5.2's final layout
on sign-off's extraction (``eco/net_slack.tcl``). The plan was written after the derivation's
first form of the patch had been routed once, and it was revised after each later layout run
on the timing that the run gave (run record "ECO 3 sign-off"). This record gives the plan as it
now stands and the earlier forms where they differ.

Changes in the RTL
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``c2c_cascade``
     - ``drop`` is set when the copy is not the chain head and either its own first beat of a
       swath's first output row is in progress (``row_first_beat && row_swath_first``) or, while
       armed, its west port register holds a row-sync with row start and swath start. Release
       5.2's terms stay, and the drop overrides them where they act: the kept counter loads the
       count that becomes final in the drop's cycle or none, the held flag and the hold take the
       arriving count (``hold_taken``), the oldest count takes the final count
       (``take_oldest_taken``), and the judgement opens neither the east count nor STATUS.chain,
       nor the newest and oldest counts' gates. The east count's data select and the candidate
       mux keep release 5.2's terms, since a count is never judged in a drop's cycle.
   * - ``c2c_ahb_slave``
     - ``IDENTITY`` bits 15 to 8 read 5

No register is added. At gate level the change is a new next state of 26 of the derivation's
20,191 compare points (every register input, clock gate input and output): the two bits of
``kept``, ``held_valid``, the four bits of ``held_age``, the nine bits of ``oldest_count`` and
two of ``oldest_tag``, ``east_count_valid``, STATUS.chain (``u_control.u_regfile.status[1]``),
the enables of the held, age, oldest, newest and east clock gates, and ``ahb_hrdata[8]``. The
first form of the patch, which read ``kept_now`` and ``held_now`` everywhere, changed 39 points,
the east count's twelve data bits among them; it has the same function at every register and
port.

The patch
---------

``eco/drop_gates.txt`` writes the drop's gates and the release nets they join, for timing, and
``eco/derive_patch.py`` (ECO 2's derivation, extended) joins them to release 5.2's final netlist
and checks every compare point in their fan-out against the patched RTL's synthesis, over 2,048
random states and, for each point whose cones hold at most 400 cells, with the Z3 solver. The
ID's new bit is found as ECO 2 found its bits, the old next state of ``ahb_hrdata[8]`` joined by
an OR2 with the ID read select. That select, ``u_control.u_ahb_slave._029_``, has 8 loads, the
kit's fanout limit, so the derivation rebuilds its AND4 from three AND2 spares on its inputs.

The drop is formed near the east edge as ``keep = !(armed_term * west_start + first_term)``, low
while the drop acts, in four copies, one for each group of spares that it feeds. ``west_start``
is the AND of the release's own buffered copies of ``west_row_sync_port[1]`` and ``[0]``
(``remap14038``, ``rebuffer5714``), ``armed_term`` is ``armed`` with CTRL.chain_head clear
(``_5558_``), and ``first_term`` is the first beat with the first row and CTRL.chain_head clear,
from the beat's complement (``_5787_``) and ``row_swath_first``.

.. list-table::
   :header-rows: 1

   * - spare
     - term
     - joins
   * - ``spare_c14_r2_and2_0``, ``spare_c12_r2_and2_0``, ``spare_c12_r2_nand2_0``,
       ``spare_c13_r2_nor2_0``
     - ``west_start``, ``armed_term``, ``first_term``
     -
   * - ``spare_c16_r2_a21oi_0``, ``spare_c16_r3_a21oi_0``, ``spare_c16_r1_a21oi_0``,
       ``spare_c15_r2_a21oi_0``
     - ``keep``, four copies
     -
   * - ``spare_c16_r2_inv_0``, ``spare_c16_r2_inv_1``
     - the drop; the arrival, from its complement ``_3562_``
     -
   * - ``spare_c16_r2_mux2_0``, ``spare_c15_r2_and2_0``, ``spare_c16_r3_mux2_0``
     - ``kept[0]``'s, ``kept[1]``'s and ``held_valid``'s next states
     - ``u_cascade._143_``, ``_147_``, ``_152_``
   * - ``spare_c16_r1_mux2_0``, ``spare_c15_r2_mux2_0``
     - the hold and its complement
     - ``u_cascade._010_`` at the age counter, ``u_cascade._011_`` at the held gate
   * - ``spare_c15_r1_and2_0``
     - the held flag at the age counter's gate
     - ``_3515_`` at ``u_age_gate``
   * - ``spare_c16_r2_and2_0``
     - kept counts left after a match, read by the oldest count's select and the newest count's
       gate
     - ``u_cascade._061_``
   * - ``spare_c16_r2_or2_0``, ``spare_c16_r2_nand2_0``
     - no overflow; no match at the oldest count's gate
     - ``_3827_``, ``net7341`` at ``u_oldest_gate``
   * - ``spare_c16_r1_and2_0``
     - the judgement at the east count's valid and gate and at STATUS.chain
     - ``_3572_`` at ``u_cascade._157_`` and ``u_control.u_regfile._2234_``
   * - ``spare_c08_r4_and2_0``, ``spare_c08_r3_and2_0``, ``spare_c08_r2_and2_0``,
       ``spare_c08_r3_or2_0``
     - ``ahb_hrdata[8]`` high on an ID read
     - ``ahb_hrdata[8]``'s next state

24 spares in 11 of the 53 groups: 9 AND2 (three for the ID), 4 A21OI, 4 MUX2, 2 inverters,
2 NAND2, 1 NOR2 and 2 OR2 (one for the ID). 18 loads move, no release cell is left driving nothing, and no net passes the kit's fanout limit
of 8.

Nets and layers
---------------

64 nets are routed again: the 24 outputs of the used spares, the 16 tie nets that their inputs
leave, and 24 release nets that gain or lose loads. Their release 5.2 wires lie on Metal2 to
Metal5 with Via1 to Via4, so the changed nets are routed on Metal2 to Metal5. TopVia1,
TopMetal1, TopVia2 and TopMetal2, the pins and the grid above Metal5 stay as they are. No cell
is added, removed, moved or resized, fill included.

``signoff/colusa_c2c_eco3.toml`` includes the locked low-power limits and holds a ``[frozen]``
table with release 5.2's final DEF as its start (ports, base layers, pins, pin order, outline
and clock tree kept, TopVia1 to TopMetal2 unchanged), the goals of 0 cells added, removed, moved
or resized and at most 64 nets routed again, and the mutants of the drop as faults.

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
output at 5.88 ns, 1.59 mm from the east edge), while the paths from ``kept`` to its registers
take 2.34 ns and the judgement (``_5570_``) must settle by 7.40 ns. A join at the registers'
outputs therefore has no slack on this layout, and the present form joins each term where it
acts last, nearer the registers, where release 5.2's paths leave it more time than at the registers' outputs.

Earlier forms
-------------

The plan was revised on the timing of each layout run, all on release 5.2's final database (run
record "ECO 3 sign-off" gives each run's worst setup slack):

1. The derivation's own form on the first RTL form: the keep term copied from the patched
   synthesis and joined by one AND2 to every functional load of ``kept`` and ``held_valid``, the
   candidate mux's included (11 spares, 34 nets).
2. Written gates joined to the registers' outputs through an A21OI each, with the row-sync term
   carried east from the west port register through a NAND2 and seven inverters (24 spares).
3. The same with the row-sync term from the release's buffered copies at the east edge (17
   spares, 42 nets).
4. The RTL in its present form, each term joined where it acts last (21 spares), then four
   revisions of the gates' places and sources: the first-beat term from the beat's complement,
   the keep term in four copies, the hold's complement joined apart so that the held flag's
   next state does not pass two muxes, and the kept counts left after a match joined once for
   the oldest count's select and the newest count's gate (24 spares, 64 nets).
