First placement
===============

The first run of ``make ci-flow`` on the whole RTL (last RTL change eb6671f, eight threads)
went from synthesis through detailed placement, and its checks, both equivalence proofs and
the early sign-off run passed. Setup slack after placement is +0.690 ns at the slow corner
on ideal clocks, well inside the target of -0.43 ns or better.

Synthesis
---------

Synthesis gave 26,872 cells with 4,840 registers and the eight macros, and its self-check
proved every step. The count by unit below is copied from ``reports/synth_units.tsv``,
which the synthesis script writes. Cells of the lanes include the crossbar and the two
interpolators, and those of the line buffer include the SRAM area.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um²)
   * - top level (glue between units, port buffers)
     - 2,083
     - 0
     - 17,486
   * - ``lane[0]`` to ``lane[3]``
     - 3,669, 3,632, 3,633, 3,655
     - 326 each
     - 48,143, 47,863, 47,861, 48,150
   * - ``u_coef_table``
     - 3,017
     - 1,024
     - 68,132
   * - ``u_line_buffer``
     - 2,399
     - 1,708
     - 1,290,591
   * - ``u_control``
     - 1,482
     - 147
     - 20,242
   * - ``u_pixel_input``
     - 1,292
     - 355
     - 25,576
   * - ``u_correlator``
     - 743
     - 57
     - 9,353
   * - ``u_row_sequencer``
     - 559
     - 103
     - 9,327
   * - ``u_diff_output``
     - 473
     - 77
     - 7,342
   * - ``u_cascade``
     - 233
     - 63
     - 4,662
   * - ``u_core_reset``
     - 2
     - 2
     - 98

Synthesis cannot map to the kit's scan flip-flops (it stops when the plain ones are
barred), so the floorplan stage swapped all 4,840 flip-flops for ``sg13g2_sdfrbpq``.
Inferred clock gating was tried and added nothing, because no enable can be taken while the
registers are kept as written. The 24 clock gates of the RTL's wrapper are the only ones.
The tools' own messages for both are quoted in tools/README.rst.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area after scan insertion
     - 514,451 um²
   * - SRAM area
     - 1,200,819 um²
   * - core
     - 3,300,887 um², utilization 52.0%
   * - die
     - 3689.28 × 922.32 um
   * - central gap between banks 1 and 2
     - 506.7 um
   * - utilization after placement
     - 53.2% (repair added 349 buffers and resized 164 cells)

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - path group
     - slack (ns)
     - start
     - end
   * - clk
     - +0.690
     - ``scan_en``
     - ``u_line_buffer.u_bank0.center_north[39]`` (SCE)
   * - asynchronous
     - +0.942
     - ``test_mode``
     - ``u_line_buffer.u_bank0.forward_capture`` (RESET_B)
   * - path delay (crossings)
     - +1.956
     - ``u_control.u_ahb_slave.request_index[1]``
     - ``u_control.u_regfile.response_data[31]``
   * - hclk
     - +5.511
     - ``ahb_haddr[6]``
     - ``u_control.u_ahb_slave.phase_index[1]``

The worst path is the scan enable: 4.25 ns of port budget and then a tree of small
buffers across the block to bank 0, which ends with a slew of 0.57 ns. The worst path
between registers is the SRAM read into the capture registers, +0.773 ns from
``u_line_buffer.u_bank0.u_north.u_sram`` to ``back_north[6]``, about the 1.0 ns that the
plan expects with the clock still ideal. The reset tree (``test_mode`` and the core reset
synchronizer to every RESET_B) keeps +0.94 ns of recovery slack.

A trial global route on this placement, outside the flow, found four gcell edges over the
adjusted capacity (0.3 on Metal2 to Metal5), all with free tracks, and +0.79 ns of setup
slack on the routes' parasitics.

Checks
------

The placed-design checks (constraints that match nothing, unconstrained endpoints, macros,
legal placement, supplies), the floorplan check, both equivalence proofs (synthesized and
placed netlists against the RTL, ``scan_en`` at 0) and ``signoff run --early`` (lock, sdc,
constrained, exceptions in both modes) passed.

An earlier attempt left the equivalence proof undecided after 8 minutes. The RTL had
changed between synthesis and the proof's reading of it, so the two sides differed in the
row sequencer. Run again on one RTL, both proofs took about 10 seconds.

Not run
-------

No clock tree, hold analysis, fast corner, routing, IR drop or shift-mode timing report
were run. The scan chains are not stitched: each scan input takes its own flip-flop's
output for now.
