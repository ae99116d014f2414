ECO 2 plan
==========

ECO 2 adds STATUS bit 3, ``clamped``, and makes ID read revision 4 (0xC2C00404), as a
metal-only change of release 2.0's final routed layout that uses release 2.0's spare cells,
and gives release 2.1. Release 2.0's RTL, testbench, model and scripts stay as they are, so
``make`` still rebuilds release 2.0's database and GDS. This record fixes the plan before the
ECO's first run in the make flow. Its figures come from the derivation of the patch and from
the ECO stage run with ``ECO_PLAN_ONLY`` set (``make eco-plan``), which makes every connection
of the patch on release 2.0's database, lists the nets whose pins change with the layers of
their release 2.0 wires, and stops before any wire is removed or routed.

Changes in the RTL
------------------

``eco/rtl.patch`` changes five units.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``c2c_row_sequencer``
     - new output ``set_clamped``: a finished row's step (``step_valid``), not in the cycle of
       the set-up of a swath's first center row (``first_trigger``), with tracking on
       (``cfg_track``), whose stepped value lies beyond -32 or +32
   * - ``colusa_c2c``, ``c2c_control``
     - carry ``set_clamped`` to the register file
   * - ``c2c_regfile``
     - ``status`` grows to 4 bits: bit 3 is set by ``set_clamped``, cleared by a write of 1 to
       STATUS bit 3 and by a core reset; a set wins over a clearing write in the same cycle;
       STATUS reads ``{28'd0, status}``
   * - ``c2c_ahb_slave``
     - ``IDENTITY`` bits 15 to 8 read 4

At gate level this is one new register, ``u_control.u_regfile.status[3]``, and a new next
state of four registers: ``u_control.u_regfile.response_data[3]`` (the STATUS read) and
``u_control.u_ahb_slave.ahb_hrdata[8]``, ``[9]`` and ``[10]`` (the ID read).

Deriving the gate-level patch
-----------------------------

``eco/derive_patch.py`` is ECO 1's derivation (commit 19ddd0d), extended for new registers and
for spare cells. It reads release 2.0's synthesized netlist, the patched RTL's synthesized
netlist of the same script, release 2.0's final netlist and its final DEF.

1. Registers are paired by name; a register of the patched netlist alone is new and must be a
   plain flip-flop with reset, which a spare scan flip-flop stands for. No register may go or
   change its reset value.
2. Every input of every register, clock gate and SRAM, and every output, is compared
   (18,526 points): a point whose value differs over 2,048 random register states and inputs
   has changed, and every other point (18,525, all with cones of at most 400 cells) is proved
   equal by the Z3 solver. The changed points are the four next states above.
3. A changed next state is first tried as the old one joined with one term: old + r,
   old · r, old + Q · r or old · ¬(Q · r), where Q is the new register and r one release
   signal, its complement, or the product of two release signals that equal nets of the
   patched next state's own cone. The solver proves the form. Where none holds, the new logic
   is copied from the patched netlist, cell by cell, until a release signal is proved equal
   or complementary to the patched net (ECO 1's method). Of several proved equal signals the
   one whose driver lies nearest to the patched register is taken, and no release net is taken
   past the kit's fanout limit of 8.
4. The copied cells are rebuilt from the kinds that a spare group holds (inverter, NAND2,
   NOR2, AND2, OR2, MUX2, A21OI, XOR2, scan flip-flop), by their Liberty functions.
5. Each gate takes the free spare of its kind nearest to the middle of the places it joins,
   in three rounds so that the gates' own places settle. A spare flip-flop must also lie near
   a leaf of ``clk``'s tree that can take its clock: its distance to the nearest such leaf
   counts four times.

The derivation found:

* ``status[3]``: next state old-free (a new register), copied: (``status[3]`` · ¬clear) +
  set, where clear is the STATUS write strobe with write data bit 3 and set is ``step_valid``
  · ¬``first_trigger`` · ``cfg_track`` · beyond, all four found as release signals or their
  complements (6 gates).
* ``response_data[3]``: old + ``status[3]`` · r1 · r2, with r1 and r2 the release signals of
  the STATUS select on request index bits 2 to 0 and on bits 5 and 3 (3 gates).
* ``ahb_hrdata[8]`` and ``[9]``: old · r, with r the release signal that is low on an ID read
  (one AND2 each).
* ``ahb_hrdata[10]``: old + r, with r the complement of a release signal of the ID read
  (an inverter and an OR2).

No release logic is left without a load, so no cell has to be disconnected and tied.

Spares
------

15 of release 2.0's 676 spare gates and flip-flops, in 8 of its 52 groups; 661 stay free.

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_c11_r3_sdfrbpq_0``
     - ``status[3]`` (STATUS.clamped), D from ``spare_c09_r3_or2_0``, RESET_B on the core
       reset's buffer net ``net11623`` (driven by ``fanout11670``)
   * - ``spare_c08_r3_nand2_1``
     - ¬(STATUS write strobe · write data bit 3), the clear (``u_control.u_regfile._1163_``,
       which also clears bits 0 to 2, and ``net7575``)
   * - ``spare_c07_r2_inv_0``, ``spare_c07_r3_inv_0``, ``spare_c07_r3_or2_0``,
       ``spare_c07_r2_nor2_1``
     - the set term from the row sequencer's step, first-row and limit signals
   * - ``spare_c09_r3_and2_0``, ``spare_c09_r3_or2_0``
     - hold unless cleared, or set
   * - ``spare_c10_r3_and2_0``, ``spare_c09_r2_and2_0``, ``spare_c08_r3_or2_0``
     - the STATUS read of bit 3 into ``response_data[3]``
   * - ``spare_c08_r4_and2_0``, ``spare_c08_r3_and2_0``
     - ``ahb_hrdata[8]`` and ``[9]`` low on an ID read
   * - ``spare_c08_r4_inv_1``, ``spare_c08_r4_or2_0``
     - ``ahb_hrdata[10]`` high on an ID read

Clock, reset and scan of the new flip-flop
------------------------------------------

The flip-flop takes its clock from the leaf of ``clk``'s tree nearest to it that no clock gate
feeds, whose loads are all scan flip-flops' clocks, and that has room under the fanout limit:
``clknet_leaf_177_clk`` (6 sinks, 7 after), 10.5 µm away. The leaves near the register file
have 8 sinks already, and the nearby leaves with room feed clock gates, whose pins arrive
earlier than the flip-flops' (``clk``'s flip-flops arrive between 2.166 and 2.527 ns at the slow
corner, and the window with its end margins is 2.15 to 2.55 ns). Only five leaves of release
2.0 are ungated, of flip-flops only and below 8 sinks; this is why the derivation weighs the
distance to them when it picks the spare flip-flop. Its reset comes from the core reset's
buffer net found equal to the patched register's reset. It joins scan chain 6 between two
flip-flops of the same leaf, ``lane[2].u_lane.u_back.product[1][5]`` and
``product[1][2]``, with 11.4 µm of detour: chain 6 grows from 647 to 648 flip-flops, and its
scan enable is that of the next flip-flop. The clock tree's cells, places and other sinks stay
as they are.

Nets and layers
---------------

44 nets are routed again: 15 new nets (the outputs of the used spares) and 29 release nets
whose pins change: 10 release signals that gain a load (the core reset's buffer net among
them), the 4 old next-state nets (each now drives the new gate instead of the register), the
clock leaf, the scan path net and scan enable net of the chain's link, and 12 spare tie nets
that lose loads. No net
is removed, and no cell is added, removed, moved or resized: fill stays too.

The release 2.0 wires of those 29 nets lie on Metal2 to Metal5 with Via1 to Via4; three of
them (the clock leaf, the STATUS write strobe and write data bit 3) use Metal5 and Via4. Each via
from Metal1 to Metal2 has its Metal1 landing. So Metal1 to Metal5 and Via1 to Via4 change;
since Metal5 changes anyway, the changed nets are routed on release 2.0's signal layers,
Metal2 to Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2 stay unchanged: the grid above
Metal5 and the pins are release 2.0's.

Goals
-----

``signoff/colusa_c2c_eco2.toml`` holds the same locked limits, and a ``[frozen]`` table with
release 2.0's final DEF as its start keeping ``ports``, ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` (the one new sink, ``spare_c11_r3_sdfrbpq_0``,
under ``except`` with its reason), and ``layers`` = TopVia1, TopMetal1, TopVia2, TopMetal2.
Its goals, from this plan:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - cells added, removed, moved, resized
     - 0 each
   * - nets rerouted
     - at most 44

Timing is mended only with spare cells, sizes already placed and routing, should a path
through the patch miss; the plan expects none, since the new paths are short of logic
(at most three spare gates) and the longest new wires run about 1 mm at 8.51 ns and 16 ns.

Revision after the first run
----------------------------

The first run of the ECO stage (commit 2d27040, make eco-layout) routed the 44 nets of the
plan with no routing or antenna violation, and sign-off's frozen check passed with all 11
items, but the nets-rerouted goal failed: 46 against 44. A comparison of the routed wires of
release 2.0's and the ECO's final DEF names the two others, ``net12392`` (the scan enable of
``ahb_hrdata``) and ``net3555`` (a buffered register file select). The detailed router moved
a few micrometres of their Metal2 wires, and of ``net3555`` a via stack to Metal4, to reach
the pins of ``spare_c08_r4_inv_1`` and ``spare_c09_r2_and2_0``, which those wires passed over.
Their pins and cells did not change, so the plan's list, which counts nets whose pins change,
could not name them. The second run (the new register's net named with escaped brackets, as
the database keeps names, so that netlists write it as one name) moved the same two nets.

The goal is revised to at most 46 nets: the 44 of the plan and these two neighbours. Their
layers are among those the plan already lets change (Metal2 to Metal4, Via2 and Via3). The
other goals stay.
