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
   * - timing models and constraints
     - see `Timing views`_
   * - netlist
     - ``views/colusa_c2c.v``
   * - parasitics at the slow, typical and fast corners
     - ``views/colusa_c2c_slow.spef``, ``views/colusa_c2c_typical.spef``, ``views/colusa_c2c_fast.spef``
   * - pin map
     - ``views/colusa_c2c_pins.csv`` (pin, direction, edge, layer, offset along the edge, centre, size)

The corners are those of the kit's Liberty files: slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V -40 C. The SRAM models are the kit's at the same corners. The parasitics are extracted from the final layout by the sign-off command's own rules (maximum RC at the slow corner, minimum at the fast).

Timing views
------------

The block is timed in two modes, functional operation and scan shift, as the sign-off runs time it. Each mode has its own Liberty models and constraints, all in ``build/colusa_c2c/views``.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corner
   * - ``colusa_c2c_slow.lib``
     - functional
     - slow
   * - ``colusa_c2c_typical.lib``
     - functional
     - typical
   * - ``colusa_c2c_fast.lib``
     - functional
     - fast
   * - ``colusa_c2c_shift_slow.lib``
     - scan shift
     - slow
   * - ``colusa_c2c_shift_fast.lib``
     - scan shift
     - fast
   * - ``colusa_c2c_func.sdc``
     - functional
     - every corner
   * - ``colusa_c2c_shift.sdc``
     - scan shift
     - every corner
   * - ``colusa_c2c_slow.spef``, ``colusa_c2c_typical.spef``, ``colusa_c2c_fast.spef``
     - both
     - one file per corner

Every model describes one cell, ``colusa_c2c``, so a chip analysis loads the models of one mode at a time. The library names (``colusa_c2c_slow``, ``colusa_c2c_shift_slow`` and so on) follow the file names. The functional models hold ``test_mode`` and ``scan_en`` at 0 by case analysis, as the chip does in operation. The shift models hold both at 1. Each model is written from the routed block in a timing session that loads its corner alone, because with several corners loaded the fast model would get the slow corner's clock-to-output delays. The parasitics of each session are the SPEF file of the same corner. The models are written from the constraints of their mode without the driving cells of the inputs, since the chip times its own drivers. The clock tree arcs of ``clk`` and ``hclk`` carry the insertion delay.

The two SDC files are the constraints of each mode as sign-off reads them, written out on the final netlist. The source files in ``constraints/`` refer the port budgets to the layout's mean clock arrival through a procedure of the sign-off environment and find the crossing registers by name patterns. The written files hold the result of both, as a reference clock pin and the instance names of the hand-off netlist, and they need nothing else. They are valid only with the netlist of the same hand-off. They also keep the sign-off's driving cells (``sg13g2_buf_4``) and output loads, so that the block can be timed alone as sign-off times it.

Scan shift can be timed at the chip in two ways. The shift models at the slow and fast corners can be used with the chip's own shift constraints (both clocks at 25 MHz, ``test_mode`` and ``scan_en`` at 1). Otherwise the block is timed flat from ``colusa_c2c.v``, the SPEF of each corner and ``colusa_c2c_shift.sdc``. Note that the shift and functional models agree within 0.3 ps on every arc except those of ``rst_n``. The kit's scan flip-flops check their data input against the clock whatever their scan enable holds, so holding ``scan_en`` at 1 removes no path. In shift, ``test_mode`` bypasses the reset synchronizers and ``rst_n`` reaches the reset pin of every flip-flop directly.

``make liberty-check`` compares every port arc of the five models with flat timing of the same mode on the same SPEF. The flat side is timed in OpenROAD with the constraints of the model, at the slews and load that the port sees in that analysis. Setup and hold values include the constraints' derates, while the delays of clock-to-output and clock tree arcs are compared without them. The late clock-to-output delay is compared with the flat maximum and the early one with the flat minimum. An arc passes within 5% of the flat value or 50 ps, whichever is larger (the specification's tolerance). The check fails on an arc that it cannot find on both sides, on a table it cannot read, and on a failed flat run. Output transitions and the clock pins' minimum period and pulse width are not compared. The worst arc of each model in the run of ``make liberty-check`` at commit 656dadd, on a layout rebuilt from the flow and RTL of sign-off run 13, is given below, with the arcs of ``rst_n`` apart.

.. list-table::
   :header-rows: 1

   * - model
     - arcs
     - worst arc
     - model (ns)
     - flat (ns)
     - difference (ns)
   * - functional, slow
     - 1004
     - ``ahb_hsize[0]`` setup to ``hclk``, rising
     - -0.560
     - -0.576
     - +0.016
   * - functional, typical
     - 1004
     - ``ahb_hsize[0]`` setup to ``hclk``, rising
     - -0.372
     - -0.384
     - +0.012
   * - functional, fast
     - 1004
     - ``ahb_hsize[0]`` setup to ``hclk``, rising
     - -0.290
     - -0.298
     - +0.008
   * - shift, slow
     - 1005
     - ``ahb_hsize[0]`` setup to ``hclk``, rising
     - -0.560
     - -0.576
     - +0.016
   * - shift, fast
     - 1005
     - ``ahb_hsize[0]`` setup to ``hclk``, rising
     - -0.290
     - -0.298
     - +0.008

The arcs of ``rst_n`` are apart from these and fail the check. The constraints bound the core reset by a maximum delay of 8.51 ns from the pin, without clock latency and without a hold check, because it is asserted asynchronously and released through a synchronizer in each clock domain. No Liberty check can carry such a bound, and the models give ``rst_n`` plain setup (recovery) arcs against the propagated clocks instead. The check holds each of them to the setup time that allows the same latest arrival as the bound, taken against the next edge of the arc's clock, and they differ by far more than the tolerance.

.. list-table::
   :header-rows: 1

   * - model
     - arc
     - model (ns)
     - from the bound (ns)
   * - functional, slow
     - ``rst_n`` setup to ``clk``, rising
     - -2.016
     - +0.303
   * - functional, slow
     - ``rst_n`` setup to ``hclk``, rising
     - -2.083
     - +7.799
   * - shift, slow
     - ``rst_n`` setup to ``clk``, rising
     - -0.066
     - +33.736

The arcs against ``hclk`` have no exact counterpart, since the bound is taken from the ``clk`` edge and the two clocks are asynchronous. The chip must therefore time ``rst_n`` by its own bound, as sign-off does. At the slow corner the release must reach the block's pin within 8.21 ns of the ``clk`` edge at the clock source in functional operation, and within 6.26 ns in scan shift, where it drives every reset pin. There is no hold requirement.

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
