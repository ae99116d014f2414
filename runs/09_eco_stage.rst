Timing ECO stage after routing
==============================

The flow has a stage between routing and finish, ``flow/eco.tcl`` (``make eco``), that
repairs the last timing violations on the routed database instead of a new run. It
extracts the routed wires and times setup at the slow corner and hold at the slow and fast
corners. When no endpoint has negative slack, it copies ``5_route.odb`` to ``5_2_eco.odb``
byte for byte, and finish reads that copy. Otherwise it repairs setup, sizing first and
then with buffers, and repairs hold where an end misses. Only the new and resized cells are
legalized, with every other cell locked. The wires of the nets whose pins changed or moved
are removed, and these nets are routed again, globally and then in detail. The route and
the antenna rules are checked again. The stage writes ``reports/eco.txt`` with the
figures before and after, the cells added, resized, removed or moved, and the nets
rerouted. It stops the flow on any routing or antenna violation.

Hold repair runs only when an end misses hold. If it ran on every ECO, it would bring every
end that the detailed route left between zero and the 0.1 ns margin back to the margin. On
this layout that took 174 buffers for 37 ends at the fast corner, in a case where only
setup had failed.

Nothing to repair
-----------------

``make final THREADS=8`` ran from an empty build folder with the stage in place. The stage
found no negative slack, kept the routed database, and took 4 s of the 77 s run. The final
DEF is byte-identical to the one that the same flow gave without the stage, and to that of
`whole sign-off from a clean checkout <07_release_signoff.rst>`_. A second ``make final``
ran nothing.

.. code-block:: text

   result unchanged, no endpoint has negative slack, 5_2_eco.odb is a copy of 5_route.odb
   setup_wns_ns_slow_before 0.123
   hold_wns_ns_fast_before 0.058

   89ddbc15c30cd676780c6014163118fcb93d4a0a7bd7c8bcc9fbee776ccf135c  6_final.def, without the stage
   89ddbc15c30cd676780c6014163118fcb93d4a0a7bd7c8bcc9fbee776ccf135c  6_final.def, with the stage

The setup figure is the flow's, on its own extraction. Its worst path starts at
``test_mode``, which sign-off's functional mode holds at 0.

Violations made for the test
----------------------------

Violations were made on the routed database of the same commit, in a copy of the
repository with its own build folder. Constraints tightened on top of the functional ones
were handed to the stage through ``FLOW_SDC``, the file that the Makefile passes to every
layout stage. None of them is committed.

.. code-block:: text

   ports:           set_output_delay {*}$core -max 6.81 $east_outputs
                    set_output_delay {*}$core -max 7.15 $diff_outputs
   ports and hold:  the above, and set_clock_uncertainty -hold 0.17 [get_clocks hclk]
   SRAM read:       set_clock_uncertainty -setup 1.20 [get_clocks clk]

.. list-table::
   :header-rows: 1

   * - figure
     - ports
     - ports and hold
     - SRAM read
   * - ends with negative setup slack, before and after
     - 7, 0
     - 7, 0
     - 37, 31
   * - ends with negative hold slack, before and after
     - 0, 0
     - 32, 0
     - 0, 0
   * - setup WNS at slow, before and after (ns)
     - -0.111, +0.114
     - -0.111, +0.116
     - -0.139, -0.139
   * - hold WNS at fast, before and after (ns)
     - +0.058, +0.058
     - -0.025, +0.110
     - +0.058, +0.058
   * - cells added, resized, moved
     - 0, 16, 0
     - 284, 82, 0
     - 0, 1, 0
   * - nets rerouted
     - 46
     - 653
     - 2
   * - routing and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - time of the stage
     - 7 s
     - 10 s
     - 10 s

In the ports case, sizing alone closed setup. The east and difference output registers,
their port buffers and two buffers ahead of them were sized up. The ports and hold case
added 284 hold buffers, most of them on the scan and data paths of the AHB-Lite slave on
``hclk``, and the rest at the west port registers and on short scan paths in the line
buffer and the lanes. The detailed route's first iteration left 68 violations and the next
left none. The router found eight antenna violations on the way and cured them.

The DEF written from each result was compared net by net with the routed one. Every net
whose connections changed was among those rerouted. The router also moved the wires of 2
other nets by a few microns in the ports case, and of 56 in the ports and hold case, to
make way. No unchanged cell moved.

Finish then ran on the ports and hold database with the functional constraints. The
router's check beside the fill found no violation, and the flow's timing gave +0.120 ns of
setup at slow and +0.133 ns of hold at fast. The equivalence job (``tools/equivalence.sh``)
proved the final netlist equal to the RTL in 2 minutes 26 seconds.

The SRAM read case shows the limit of the stage. Its failing ends are the capture registers
behind the SRAM's 6.77 ns clock-to-output, and only one buffer could be sized. The report
then reads ``result incomplete, slack is still negative after the repair``. The stage does
not stop the flow on slack, because sign-off judges timing.

Seen to fail
------------

A copy of the routed database got a Metal2 and Metal3 blockage over ``output223``, a port
buffer that the ports case resizes. With the ports constraints the stage reported 12
routing violations, shorts with the blockage, and exited with 1, so make deletes
``5_2_eco.odb``.

Not run
-------

Sign-off was not run on the test layouts, and not again on the flow, whose final DEF is
unchanged. Like the other layout stages, the ECO stage times only the functional
constraints, with ``scan_en`` and ``test_mode`` free. Its figures come from the flow's own
extraction, which is why setup repair keeps the flow's 0.1 ns margin.
