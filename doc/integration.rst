Integration notes
=================

Colusa-C2C is delivered as a flat hard macro, ``colusa_c2c``, of 3689.28 by 922.32 µm. The chip places eight copies in a row, east to west, one for each 256-pixel stripe of the 2,048-pixel swath, between the sensor receiver to the north and the defect detector to the south.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/colusa_c2c``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``views/colusa_c2c.lef``
   * - timing models at the slow, typical and fast corners
     - ``views/colusa_c2c_slow.lib``, ``views/colusa_c2c_typical.lib``, ``views/colusa_c2c_fast.lib``
   * - netlist and constraints
     - ``views/colusa_c2c.v``, ``views/colusa_c2c.sdc``
   * - parasitics at the slow, typical and fast corners
     - ``views/colusa_c2c_slow.spef``, ``views/colusa_c2c_typical.spef``, ``views/colusa_c2c_fast.spef``
   * - pin map
     - ``views/colusa_c2c_pins.csv`` (pin, direction, edge, layer, offset along the edge, centre, size)

The corners are those of the kit's Liberty files: slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V -40 C. The SRAM models are the kit's at the same corners. The parasitics are extracted from the final layout by the sign-off command's own rules (maximum RC at the slow corner, minimum at the fast), and the timing models are written from them. Every port arc of the timing models is checked against flat timing of the routed block at its corner (``make liberty-check``), within 5% or 50 ps.

Abutment
--------

Every ``west_*`` pin lies at the same offset from the south edge, on the same layer (Metal3) and with the same size as its ``east_*`` partner, so that two copies placed edge to edge connect without routing. The cascade inputs go straight into flip-flops and the outputs come straight from flip-flops. The east outputs are timed to arrive within 3.0 ns of the clock and the west inputs to be captured with 3.0 ns of input delay, so an abutted pair meets setup within one core period when the two copies' clocks are balanced at their pins. For hold, the west inputs are timed with a minimum input delay of -0.5 ns, so the clock at a copy's ``clk`` pin may arrive up to 0.5 ns after that of its west neighbour at any corner. The chip's clock tree must keep abutted copies within that bound, because no delay can be added between abutted pins. In the other direction the west inputs keep 2.74 ns of setup slack at the slow corner (sign-off run 12 in the run records), which covers a neighbour whose clock arrives late by up to that much. The westernmost copy is the chain head (CTRL.chain_head set) and its west inputs can be tied low. The easternmost copy's east outputs carry the swath's total nonzero count of each row.

Clocks
------

``clk`` and ``hclk`` enter at the north centre. At the slow corner the insertion delay from each clock pin to every sink, the SRAM clock pins included, lies between 2.0 and 2.7 ns, with at most 0.6 ns of skew. The chip balances the eight copies to the middle of that window. The timing models carry the insertion delay in their clock arcs.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 3.6 µm wide, VDD and VSS alternating with a pitch of 75.6 µm for each net, over the full height of the die. TopMetal2 is free for the chip. The chip's TopMetal2 straps run east to west at a pitch of 90 µm, alternating VDD and VSS, so each net has a strap every 180 µm, the first VDD strap 45 µm and the first VSS strap 135 µm above the block's south edge. The block's static IR drop is analysed with feed points only where these straps cross its TopMetal1 pins, and must stay within 3% of the supply on each rail. The chip's own grid drop comes on top of that figure, so the chip's share of the drop budget has to be allotted separately.

Configuration
-------------

Software programs each copy over its AHB-Lite slave, as given in the Colusa-C2C interface document: the coefficient table while CTRL.enable is 0, then PITCH, GAIN and CTRL. PITCH and GAIN are captured when a swath's first word, the one with ``pix_sof``, is taken, so a write during a swath takes effect at the next swath.

Scan
----

Each copy has nine scan chains, eight on ``clk`` and one on ``hclk``, with their inputs on the north edge and their outputs on the south edge. The chip connects them to its test controller or chains the copies. In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz.
