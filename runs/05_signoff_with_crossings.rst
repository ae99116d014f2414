Sign-off with the crossings listed
==================================

The layout of `scan inputs and margins <04_scan_inputs_and_margins.rst>`_ was signed off
again, unchanged (the same ``6_final.def``), after three changes outside the layout: the
functional constraints hold ``test_mode`` and ``scan_en`` at 0 for sign-off while the flow
keeps them free, the handshake and reset crossings are listed, and the drop analysis is fed
only where the chip's TopMetal2 straps cross the TopMetal1 supply pins. The whole run took
19.7 minutes, the longer part in the bench's mutants and in LVS.

29 checks passed. The only one left is the record, which needs a run with ``--record``:

.. code-block:: text

   ERROR record       error run: runs/signoff.csv has no row for colusa_c2c: run once with --record, and commit it
   SIGNOFF FAIL colusa_c2c (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - functional
     - shift
   * - setup WNS at slow, typical, fast (ns)
     - +0.749, +1.759, +2.133
     - +1.519, +4.349, +5.921
   * - hold WNS at slow, typical, fast (ns)
     - +0.204, +0.122, +0.043
     - +0.236, +0.125, +0.060
   * - mean clock arrival at slow, ``clk`` and ``hclk`` (ns)
     - 2.46, 2.33
     - 2.46, 2.33
   * - clock skew, skew at the port registers (ns)
     - 0.19, 0.09
     -
   * - static IR drop
     - 0.56 mV (0.05%)
     -

With the test inputs held at 0, the worst setup path is the SRAM read into a capture
register, +0.749 ns, as the plan expects. The worst hold is at the fast corner, +0.043 ns,
in the functional mode. DRC, LVS, routing, antennas and the grid found nothing.

Not run
-------

The kit's extra and density DRC rules were not run. The run was not recorded.
