Clock window of release 5.1
===========================

Release 5.0's RTL (freeze 4bb610a) was taken through the whole flow at 8 threads, layout by
layout, with the flow's extraction set up as in the run record "Extraction correlation of
release 5.1", until every ``clk`` and ``hclk`` sink lay inside 2.15 to 2.55 ns on sign-off's
slow extraction. Each layout was judged by the insertion check on sign-off's extraction
(``make extraction clock-insertion``), the path report and the floorplan check, and layouts a,
b and d also by sign-off's slack, electrical and power checks. The release's own layout is
in the run record "Release 5.1".

Why release 5.0's late sinks were late
--------------------------------------

On release 5.0's layout 4,338 ``clk`` sinks lay past the aim's late end of 2.525 ns on
sign-off's extraction, none on the flow's. By branch, with the difference between sign-off's
and the flow's arrival at each sink:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - past 2.525 ns
     - latest, sign-off (ns)
     - latest, flow (ns)
     - sign-off less flow (ns)
   * - lanes (``lane[*].u_lane``)
     - 1,304
     - 847
     - 2.699
     - 2.514
     - 0.080 to 0.186
   * - line buffer capture registers
     - 1,612
     - 1,300
     - 2.691
     - 2.536
     - 0.082 to 0.160
   * - bank 1's other registers
     - 90
     - 90
     - 2.673
     - 2.506
     - 0.154 to 0.170
   * - control
     - 183
     - 135
     - 2.671
     - 2.509
     - 0.090 to 0.164
   * - pixel input
     - 867
     - 631
     - 2.670
     - 2.532
     - 0.089 to 0.148
   * - coefficient table
     - 1,024
     - 1,024
     - 2.639
     - 2.506
     - 0.112 to 0.141
   * - SRAM clock pins
     - 16
     - 0
     - 2.430
     - 2.278
     - 0.073 to 0.154

Every branch read 0.07 to 0.19 ns later on sign-off's extraction, the lanes, the capture
registers and bank 1 most: they are the deepest and longest branches, and each level of a
branch crosses Metal1 to Metal4 at its buffer and its sinks. The tree builder balanced them on
placement estimates with a tenth of the vias' resistance, and the ECO stage trimmed the roots
on an extraction with the same fault, so none of the late branches was seen as late. The
cause is in the run record "Extraction correlation of release 5.1". The branches were not
pulled in one by one: with the vias at the LEF's resistance the tree builder balanced them,
and the whole tree was built again (layout a).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 16 12 32

   * - layout
     - flow
     - ``clk`` on sign-off's slow SPEF (ns)
     - read path; setup; hold fast (ns)
     - what it showed
   * - a
     - release 5.0's flow with the vias at the LEF's resistance
     - 2.300 to 2.615 (0.315)
     - not run; +0.078; +0.066
     - the spread fell from 0.441 to 0.315 ns, every sink within 14 ps of the flow's reading,
       but the middle lay 0.11 ns late: the chain had been sized on estimates that now run
       0.21 ns under the routed middle, and the root trim could swap only buffers and found no
       change that moved it earlier; FAIL, ``clk max 2.615 ns over 2.55 ns``
   * - b
     - a, root chain target 2.14 ns, delay cells of the chain swappable, the root trim
       repeated on the re-routed wires, aim 2.175 to 2.525 ns
     - 2.194 to 2.513 (0.318)
     - +0.106; +0.111; +0.101
     - the window met; the read path fell: the macros' trims were made on estimates and landed
       up to 0.085 ns late on the routed wires, and each macro's earliest capture register came
       only 0.05 to 0.15 ns after it (release 5.0: 0.21 to 0.30 ns); the floorplan check failed,
       ``east_row_sync[0]`` 100.8 µm from its pin; power 12.47 mW
   * - c
     - b, the macros' trims repeated with the root's on the re-routed wires, a cascade register
       over 70 µm from its pin moved to its pin's row, and each capture gate's clock delayed by
       a cell ahead of it while its registers stayed 20 ps before the latest other register
     - 2.199 to 2.520 (0.321)
     - +0.190; +0.187 (flow); +0.095 (flow)
     - the macros at their aims within 10 ps but two, the floorplan check met; the capture
       gates' delay moved one gate of 24, since the smallest cell (about 0.1 ns) overshot the
       room of the others, and it was taken out again; the earliest capture registers were
       0.12 to 0.18 ns after their macros, the registers alone spread over 0.26 ns
   * - d
     - c without the capture gates' delay, the tree builder's skew bound 0.25 to 0.12 ns
     - 2.197 to 2.514 (0.317)
     - +0.246; +0.249; +0.090
     - the registers alone spread over 0.21 ns, each macro's earliest capture register 0.17 to
       0.24 ns after it; power 12.77 mW

On layout d the macros' clocks are at 2.197 to 2.242 ns and their capture registers at
2.384 to 2.474 ns, each 0.17 to 0.24 ns after its macro at the earliest and 0.21 to 0.27 ns
at the latest, on sign-off's extraction without the derates. On release 5.0's layout they were
0.21 to 0.30 ns at the earliest, on the later tree. The read path depends on the earliest, and
it came out +0.246 ns against release 5.0's +0.157 ns.

What was not done
-----------------

No sink of the trial was moved by hand: the macros and capture registers keep release 5.0's
placement scheme (macro positions, capture strips, the macros' clock drivers on their capture
gates' leaf). Layouts a to d were not taken through the whole sign-off; the release's layout
was (run record "Release 5.1").
