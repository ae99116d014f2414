Scan inputs and margins
=======================

This run took the fixes of the `first sign-off <03_first_signoff.rst>`_ through the whole
flow on the same RTL: a buffer at each scan input, 0.1 ns of setup kept in hand by repair,
and the root delay aimed at 2.35 ns. Sign-off then passed 27 checks, and every check of the
layout passed. What still fails (crossings, mutants, record) has no cause in the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - this run
   * - setup WNS, slow corner (ns)
     - -0.015
     - +0.040
   * - setup TNS (ns)
     - -0.082
     - 0
   * - hold WNS, fast corner (ns)
     - +0.015
     - +0.043
   * - hold WNS, slow corner (ns)
     - +0.124
     - +0.204
   * - mean clock arrival at slow, ``clk`` and ``hclk`` (ns)
     - 2.55, 2.44
     - 2.46, 2.33
   * - clock skew between registers (ns)
     - 0.21
     - 0.19
   * - skew at the port registers (ns)
     - 0.11
     - 0.10
   * - clock slew (ps)
     - 64
     - 65
   * - ports without a buffer
     - 1
     - 0
   * - routing and antenna violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um²)
     - 576,460
     - 575,938
   * - power (mW)
     - 40.7
     - 40.6

All figures in the table are sign-off's, and utilization is 53.8% of the core. Insertion
delay at the slow corner on the flow's own extraction, taken by ``scripts/clock_insertion.tcl``, runs
from 2.070 to 2.460 ns on ``clk`` (skew 0.390 ns, the SRAM clock pins earliest at about
2.07 ns) and from 2.315 to 2.318 ns on ``hclk``. With the 0.1 ns that sign-off's slow
corner adds, every sink lies inside 2.0 to 2.7 ns.

The worst setup path is still ``test_mode`` into the ``hclk`` registers of the AHB-Lite
slave (+0.040 ns), and it stays close because its crossing bound counts the input delay
from the clock's mean arrival. The worst path between registers is the SRAM read into a
capture register, +0.749 ns from ``u_line_buffer.u_bank3.u_north.u_sram`` to
``center_north[55]``.

Global routing ended with no overflow. Six gcell edges, on Metal2, Metal3 and Metal5, were
over the reduced capacity and had free tracks. Repair added 185 hold buffers after the tree
and 46 more on the global routes.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to placement
     - 27 s
   * - scan chains
     - 1 s
   * - clock trees and repair
     - 20 s
   * - global route, repair, antennas, detailed route
     - 16 s
   * - fill, final database, extraction
     - 5 s
   * - Liberty at three corners, abstract, netlist, SDC
     - 10 s
   * - GDS
     - 8 s
   * - whole sign-off run
     - 15.4 min

Not run
-------

As in the first sign-off, the kit's extra and density DRC rules were not run, and IR drop
was judged with every TopMetal1 pin as a supply. The scan shift and Liberty scripts were
not run on this layout.
