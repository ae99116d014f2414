Layout of the review fixes
==========================

Three RTL changes answered cases from the second reading of the plan (see the design
review): the correlator's gradient sign from the outer taps (8d5647a), PITCH and GAIN
captured at ``pix_sof`` (bf85ef8) and the held west count in the count chain (4638d2d). The
constraints gave the west inputs a minimum input delay of -0.5 ns (6d10122), so that hold
across an abutment allows the neighbour's clock to be up to 0.5 ns early. The floorplan and
outline stayed as fixed at RTL freeze. ``make gds THREADS=8`` took 68 s, and
``signoff run --only slack,electrical`` then timed the layout.

West inputs
-----------

Before the change, the west port registers had 0.06 ns of hold slack at the fast corner and
the east outputs 0.21 ns, so two abutted copies tolerated about 0.27 ns of clock difference
at their pins beyond the uncertainty. With the -0.5 ns minimum, hold repair put delay cells
ahead of every west port register. Sign-off timing:

.. code-block:: text

   slack  min  hold   0.020750  u_cascade.west_count_port[4]$_DFF_PP0_/D   west_count[4]   (fast)
   slack  max  setup  2.866074  u_cascade.west_row_sync_port[2]$_DFF_PP0_/D  west_row_sync[2]  (slow)

The west inputs keep 2.87 ns of setup slack at the slow corner, down from 4.80 ns, which
still covers a neighbour whose clock is late.

Clock insertion miss
--------------------

The own clock script failed::

   clk: 4807 sinks (8 SRAMs), insertion min 1.994 max 2.349 mean 2.280 ns, skew 0.355 ns
   FAIL clock_insertion 0.355 ns skew (clk min 1.994 ns under 2.0 ns)

The earliest sinks were the SRAM clock pins. The root chain is sized on placement estimates
until the middle of the sinks' spread reaches the target, 2.35 ns. This time it stopped
0.036 ns short, because the last buffer was added only while more than 0.07 ns was missing,
and the routed extraction then put the sinks 0.09 ns (latest) to 0.20 ns (SRAMs) earlier
than the estimates at the clock tree stage (2.194 to 2.439 ns). The earlier layout had
stopped 0.006 ns short and ended at 2.070 ns.

The target was raised to 2.45 ns, which allows for that drop, and the last buffer is now
added while more than half of its delay (about 0.09 ns) is missing (f9839b3). The chain then
took one more buffer and stopped 0.042 ns short.

.. list-table::
   :header-rows: 1

   * - figure
     - aim 2.35 ns
     - aim 2.45 ns
   * - ``clk`` insertion at the slow corner, routed
     - 1.994 to 2.349 ns
     - 2.089 to 2.436 ns
   * - ``clk`` skew
     - 0.355 ns
     - 0.346 ns
   * - ``hclk`` insertion
     - 2.323 to 2.327 ns
     - 2.529 to 2.534 ns
   * - sign-off setup slack, slow corner
     - +0.671 ns
     - +0.868 ns
   * - sign-off hold slack, fast corner
     - +0.021 ns
     - +0.036 ns

With the new aim ``signoff run --only slack,electrical,clocks,sdc`` passed all four checks.

The flow's own final report shows -0.004 ns on one path, ``test_mode`` to
``u_control.u_ahb_slave.phase_index[1]``, which exists only in the flow's constraints, where
the test inputs are left free and bounded by one core period into the fabric registers.
The higher insertion delay moved the input's reference by 0.1 ns. The ECO stage tried it and
changed nothing. Sign-off holds ``test_mode`` at 0 in the functional mode and times it at
40 ns in the shift mode, so the path is not judged there.
