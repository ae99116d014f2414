Runs
====

One line for each run of the flow that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and the setup uncertainty, on ideal clocks before the clock
tree. Hold is timed from the clock tree on, overflow from global routing on and DRC from
detailed routing on, so their columns stay empty until a run reaches those stages.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - die (um)
     - cells (um²)
   * - `first placement <01_first_placement.rst>`_
     - eb6671f
     - detailed placement
     - 0.690
     - 0.000
     -
     -
     -
     - 3689.28 × 922.32
     - 514,451 after scan insertion
   * - `port buffers <02_port_buffers.rst>`_
     - eb6671f
     - detailed placement
     - 0.673
     - 0.000
     -
     -
     -
     - 3689.28 × 922.32
     - 514,451 after scan insertion
