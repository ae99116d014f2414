First routed layout and sign-off
================================

The stages after placement ran for the first time on the RTL of the first placement, with
eight threads: scan stitching, clock trees, routing, fill and the final views, then the GDS
and the hand-off views (``make views gds``). From synthesis to the GDS and the views the
flow took about 70 s.
The whole sign-off run (``signoff run signoff/colusa_c2c.toml -j 8``) then took 15.4 minutes,
most of it in DRC and LVS.

Layout
------

Nine chains were stitched by location after placement: eight on ``clk`` of 593 or 594
flip-flops each and one of 90 on ``hclk``. No chain ends on a synchronizer's first stage.
The chains were traced through the final netlist, from each ``scan_in`` to its ``scan_out``,
and their lengths match the chain report.

Each clock got a tree from its north pin and a designed delay ahead of it: a buffer that
drives the tree, and ahead of that one delay cell on ``clk`` and three on ``hclk``, trimmed
with small buffers. Global routing ended with no overflow. About ten gcell edges were over
the reduced capacity of Metal2 and Metal3 but had free tracks, and the tightest place
(2491, 418 um), at the mouth of bank 2, was at 93% of what detailed routing can fill.
Detailed routing left no violation and no antenna violation.

Sign-off
--------

25 checks passed, DRC and LVS among them, and five failed:

.. code-block:: text

   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.014606 ns (at least 0), test_mode to
                      u_control.u_ahb_slave.phase_index[0]$_DFFE_PP_/D; 10 of 15174 endpoints miss,
                      by 0.0823 ns in all
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  crossings    fail unlisted/func: 10705 crossings with no [[crossing]] entry
   FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
   ERROR record       error run: runs/signoff.csv has no row for colusa_c2c

The setup misses are all in the path group of the crossing bounds, from ``test_mode`` to
registers of ``hclk``. The bound of 8.51 ns ignores clock latency, but the input delay of
``test_mode`` (4.25 ns) counts from the mean arrival of ``clk``, 2.68 ns at the reference
pin, so the input buffer and the logic of the AHB-Lite slave have 1.24 ns. The flow's own
timing met these paths narrowly on nominal parasitics, while sign-off's slow corner takes
the extraction's capacitance 1.12 times.

``scan_in[7]`` met the first flip-flop of its chain directly. Placement buffers every port
that has a load, and the scan inputs had none until the chains were stitched. The other
scan inputs had gained repeaters on their long nets.

The same capacitance raises the clock latency. Sign-off read a mean arrival of 2.55 ns on
``clk`` at the slow corner, 0.11 ns above the flow's own extraction (2.44 ns, with sinks
from 2.149 to 2.540 ns). The latest sinks were then near 2.65 ns, close to the 2.7 ns
limit, because the root delay had aimed 0.1 ns high to make up for placement estimates that
read the routed tree late.

The unlisted crossings, the mutants and the record do not come from the layout: they need
``[[crossing]]`` entries, more bench cases and a recorded run.

Fix
---

Each scan input gets a buffer at its pin when the chains are stitched. Setup repair after
the clock tree and on the global routes keeps 0.1 ns in hand for the slow corner's higher
capacitance, and the root delay aims at the middle of the window (2.35 ns), since the two
offsets of the insertion delay cancel. The route stage now also stops before detailed
routing when global routing overflows or misses setup by more than 0.2 ns. The next run is
recorded in `scan inputs and margins <04_scan_inputs_and_margins.rst>`_.

Not run
-------

The kit's extra DRC rules and its density rules were not run. IR drop was judged with the
supply fed at every TopMetal1 pin. The project's own scan shift, Liberty and insertion
scripts were not run on this layout.
