ECO 1 plan
==========

ECO 1 makes GAIN reset to 7 and ID read revision 2 (0xC2C00204 at four lanes), on release
1.0's final routed database, and gives release 1.1. Release 1.0's RTL, testbench, model and
scripts stay as they are, so ``make`` still rebuilds its database. This record fixes the plan
before the ECO's first run in the make flow and its first sign-off.

Changes in the RTL
------------------

``eco/rtl.patch`` changes three units.

.. list-table::
   :header-rows: 1

   * - unit
     - register or constant
     - release 1.0
     - release 1.1
   * - ``c2c_regfile``
     - ``cfg_gain`` (GAIN), reset value
     - 4
     - 7
   * - ``c2c_row_sequencer``
     - ``swath_gain``, ``queued_gain`` and ``gain``, the copies of GAIN that reset, the one
       taken with the ``pix_sof`` word included
     - 4
     - 7
   * - ``c2c_ahb_slave``
     - ``IDENTITY`` bits 15 to 8, loaded into ``ahb_hrdata`` on an ID read
     - 1
     - 2

At gate level this changes the reset value of bits 0 and 1 of the four GAIN registers (eight
flip-flops) and the next state of ``ahb_hrdata[8]`` and ``ahb_hrdata[9]``. Bits 2 and 3 keep
their reset values (1 and 0).

Deriving the gate-level patch
-----------------------------

No tool computes the patch. The place-and-route tool's own netlist update was tried once on
release 1.0's database with the patched synthesis (``tools/README.rst``, section ECO netlist
update): it turns all 4,892 scan flip-flops back into the plain ones of the synthesized
netlist, removes 6,167 cells and leaves 10,539 nets without wires.

``eco/derive_patch.py`` derives the patch from two synthesized netlists of the same script,
release 1.0's and that of the patched RTL, and from release 1.0's final netlist.

1. Registers are paired by name. Synthesis keeps a register that resets to 1 inverted, in a
   flip-flop that resets to 0, and names it so (``$_DFF_PP1_``). Registers whose stored
   polarity differs between the two netlists have a new reset value.
2. Every input of every register, clock gate and SRAM, and every output, is compared at the
   registers' true polarity (17,356 points). A point whose value differs over 2,048 random
   register states and inputs has changed. Every other point is proved equal by the Z3
   solver where its cone has at most 400 cells, which holds for all of them on this design.
   Random values alone miss the ID change, since an ID read needs about twenty address and
   control bits at once.
3. The new next-state logic is copied from the patched netlist, cell by cell from the
   register back, until a signal of release 1.0's final netlist (a cell output or an input
   port) is proved equal to the cell's output or its complement. Signals of the eight
   changed registers and the buffers on them are not used, since their values change.

The derivation gives eight registers with a new reset value (``cfg_gain[0]``, ``cfg_gain[1]``,
``swath_gain[0..1]``, ``queued_gain[0..1]`` and ``gain[0..1]`` of the row sequencer) and two
with a new next state (``ahb_hrdata[8]`` and ``[9]``). The next states need two new cells,
an ``and2`` for bit 8 and an ``a21o`` for bit 9, both on signals that release 1.0 already
has, so release 1.0's ``a21o`` and ``and2`` of those bits drive nothing afterwards.

Applying it
-----------

``eco/apply.tcl`` opens release 1.0's final database and finds every object by name or by
its connections.

* A register with a new reset value keeps its cell, its place, its name and its position in
  its scan chain. It is kept inverted from now on, as synthesis keeps one that resets to 1.
  An inverter goes in front of D, unless D already comes from another such register, and
  one goes behind Q on each net of its buffer tree that has loads reading the true value.
  The next flip-flop of the scan chain, and the D input of another such register, keep
  reading Q as it is, so the chains shift exactly as in release 1.0.
* The new next-state cells are created and the two ``ahb_hrdata`` inputs are moved to them.
  Logic that then drives nothing is removed.
* Fill comes out, and the finishing stage puts it back. Every other cell keeps its place.
  Each new cell takes the free sites nearest the middle of the pins that it connects, where
  no wire of another net runs on Metal1 or Metal2 over it.
* Only nets whose pins changed lose their wires and are routed again.

The expected figures are those of sign-off's ``frozen`` check, and they are the ECO's goals
in ``signoff/colusa_c2c_eco.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - expected
     - what it is
   * - cells added
     - 12
     - 4 inverters in front of D (``cfg_gain[0..1]``, ``swath_gain[0..1]``), 6 behind Q
       (``cfg_gain[0..1]``, ``gain[0..1]``, ``queued_gain[0..1]``), ``and2`` and ``a21o``
   * - cells removed
     - 2
     - release 1.0's ``a21o`` and ``and2`` for ``ahb_hrdata[8]`` and ``[9]``
       (``u_control.u_ahb_slave._129_`` and ``_130_``), the only ``except`` of the frozen table
   * - cells moved
     - 0
     -
   * - cells resized
     - 0
     - no timing repair is expected; if a path missed, the run would repair it as release
       1.0's ECO stage does and the record would list the cells
   * - nets rerouted
     - 31
     - 12 new nets, 17 nets of release 1.0 whose pins change, 2 nets that go

The frozen table keeps ports, pins, pin order, outline, clock tree and placement against
release 1.0's final DEF. The figures above come from the derivation and from trials of the
stage script in a scratch build while it was written. In the first trial the legalizer
placed the new cells, and the router moved three neighbouring nets whose Metal2 wires ran
over them. That led to the wire-free site search, after which no other net was touched.

Sign-off
--------

``signoff/colusa_c2c_eco.toml`` includes the same locked limits as release 1.0. Its
``files.synth`` is the patched synthesis and its design is the patched copy of the sources,
with the bench and model patches. ``make signoff`` rebuilds release 1.0, signs it off, then
builds the ECO and signs it off with ``--release`` when asked, followed by the own scripts on
the ECO's layout: four-state simulation, scan shift through release 1.0's chains, clock
insertion, the Liberty check of its five models, budgets, and ``eco/compare_pins.py``, which
holds the ECO's LEF pins and pin map to release 1.0's.
