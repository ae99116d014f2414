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

Metal fill
----------

The block is signed off without fill. Its GDS holds no filler shapes on any layer, and its parasitics, timing models and sign-off timing were extracted without fill. The chip's fill covers the block, so the chip's timing of the block's paths must be extracted with that fill in place, because fill adds coupling capacitance to nets that the block's own sign-off never saw.

Without fill the block misses the density rules of the kit's SG13G2 Layout Rules (sections 5.6, 5.16 to 5.18, 5.22 and 5.25). The densities below are over the block's outline of 3,402,697 µm², from the kit's density deck in the whole-deck DRC run (run 14 in the run records). The local rules use windows of 800 by 800 µm stepped by 400 µm, 18 of them over the block. Every such window lies wholly inside the outline, since the block is 922.32 µm high, so fill around the block can not raise them.

.. list-table::
   :header-rows: 1

   * - layer
     - density of the block
     - global limits
     - 800 µm windows
   * - Activ
     - 31.87%
     - 35% to 55%
     - all within 25% to 65% (AFil.g2, AFil.g3)
   * - GatPoly
     - 24.88%
     - 15% minimum
     - no window rule
   * - Metal1
     - 25.68%
     - 35% to 60%
     - 10 of 18 below 25%, lowest 22.0% (MFil.h), none above 75%
   * - Metal2
     - 16.46%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 12.1% (MFil.h), none above 75%
   * - Metal3
     - 20.54%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 17.0% (MFil.h), none above 75%
   * - Metal4
     - 20.13%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 12.2% (MFil.h), none above 75%
   * - Metal5
     - 17.01%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 15.2% (MFil.h), none above 75%
   * - TopMetal1
     - 9.47%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 0%
     - 25% to 70%
     - no window rule

The chip's fill must do the following over the block.

- Metal1 to Metal5 are filled inside the block's outline until every 800 µm window holds at least 25% (MFil.h) and the chip reaches 35% on each layer (M1.j, Mn.j), with the filler's spacing of 0.42 µm to the block's metal (MFil.c).
- TopMetal1 is filled in the 34.2 µm gaps between the block's supply straps, at least 3.0 µm from them (TM1Fil.c), until the chip reaches 25% (TM1.c). The straps alone give the 9.47% above.
- TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's straps and TopMetal2 fill together must hold 25% to 70% over the block (TM2.c, TM2.d).
- Activ is short of its global 35% (AFil.g) but every window meets its bounds. The chip can make up the difference outside the block or with Activ filler in the block's 10 µm margin and the SRAM channels. The standard-cell rows are full, and their fill cells already carry Activ and GatPoly.

These areas are kept free of fill:

- The eight SRAMs (784.48 by 191.34 µm each) on Activ, GatPoly and Metal1 to Metal4, which the macro draws, together with the 6 µm halo along the edge that carries their Metal2 signal pins and faces the logic between the two macro rows. The kit's macro carries no exclusion layer, so the chip draws the nofill layers of Activ, GatPoly and Metal1 to Metal4 (datatype 23 in the layer table of the SG13G2 Layout Rules, section 2) over each macro. Metal5 and TopMetal1 fill may pass over the macros, as the block's own Metal5 straps and wires do.
- The cascade pins on the east and west edges (Metal3, 0.72 by 0.20 µm, 19 on each edge at 8.4 µm pitch from 385.56 to 536.76 µm above the south edge). The chip is best filled flat after the eight copies are placed, so that the filler sees the pins of both abutted copies. Fill drawn inside the block's own cell instead must stay at least 0.42 µm inside the east and west edges, or it can come closer than that to the neighbour's pins and wires.
