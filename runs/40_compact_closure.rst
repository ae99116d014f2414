Closure of the compact outline
==============================

The trial (`trial at 224 rows <39_compact_trial.rst>`_) met every class at 224 rows but lost
the read path's margin, +0.138 ns against release 3.0's +0.285 ns, because the placer drew the
capture registers away from their macros' pins, and global routing left 18 gcell edges one
track over the adjusted capacity. The closure worked at the cause in the order the design plan
asks: placement first, then the clock, then sizing. The outline, pins, grid and spare grid
stayed as the trial had them, and the RTL stayed at the grade's freeze (5379c68).

Each run below is the flow from the floorplan (``make global-route`` or ``make final``), and
for the runs taken to the end sign-off's ``--only slack,electrical`` on the final layout and
the path report. The thread count is given for each, since a run repeats exactly only at its
own count. Runs at 4 threads ran in scratch copies beside the main build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - run
     - change
     - result
   * - 1 (4 threads)
     - the placer judges routes with the router's layer shares (``set_global_routing_layer_adjustment`` ahead of ``global_placement``)
     - global route: 13 edges 14 tracks over the adjusted capacity, against the trial's 18; the placer's estimate of its busiest 1% fell from 1.050 to 0.933 of its target. Setup +0.238 ns on the repaired global routes. Kept.
   * - 1b (4 threads)
     - run 1 with ``-routability_driven``
     - identical to run 1: the placer already looks at routes unasked. Not kept.
   * - 1c (4 threads)
     - run 1 with a routing target of 0.9 of capacity for the placer's cell swelling
     - 17 tracks over the adjusted capacity after repair. No gain, not kept.
   * - 1d (4 threads)
     - run 1 with a placement density of 0.55 against 0.62
     - 65 tracks over: the wider spread lengthens wires more than it frees gcells. Not kept.
   * - 2 (8 threads)
     - run 1 taken to the final layout
     - sign-off setup +0.072 ns, hold +0.059 ns; electrical failed on three unused reset inputs of bank 3's capture registers at 2.517 ns of slew against 2.507 ns. Read path +0.070 ns through two inverters; capture registers a median 71 µm and up to 454 µm from their pins.
   * - 3 (8 threads)
     - capture registers of each macro in a placement region 40 µm deep along its pin edge, beyond the halo (192 registers a region, inclusive, so other cells may share it)
     - registers a median 27 µm and at most 297 µm from their pins. Global route 120 tracks over the adjusted capacity on 116 edges: the strip packed the registers along the edges, and their outputs now run across the band to the crossbar east of the gap in three wires where one A_DOUT wire ran before (the map showed the hot band over bank 2). Not routed.
   * - 4 (4 threads)
     - the region 80 µm deep
     - registers a median 26 µm, at most 49 µm, from their pins; 86 tracks over the adjusted capacity on 81 edges, all with free tracks; the router routed it with 0 violations. Sign-off setup +0.192 ns, hold +0.011 ns (a write-data path into bank 1's A_DIN), electrical clean.
   * - 5 (4 threads)
     - the region 120 µm deep
     - registers a median 27 µm, at most 54 µm; 76 tracks over; sign-off setup +0.001 ns, hold +0.041 ns, and electrical failed on ``scan_in[7]`` without a port buffer. Not kept.
   * - 6 (8 threads)
     - the 80 µm region, a tie cell for each tied input (``repair_tie_fanout -separation 1``, so that repair no longer merges ties), and the north pin row on the Metal4 tracks inside the halos
     - 3,320 tie-high and 9 tie-low cells, one at each unused reset or tied input. Sign-off setup +0.276 ns, hold +0.077 ns, electrical clean. Read path +0.274 ns; the own insertion check passed at 0.317 ns of spread.
   * - 7 (8 threads)
     - run 6, with the hold cells that setup repair adds made delay cells
     - sign-off setup +0.279 ns, hold +0.078 ns, electrical clean; no buffer among the 694 hold cells. This is the release flow (commit dcfd67f).

The congestion of the release flow's global route: 51 gcell layers one track over the
adjusted capacity, all with free tracks, 0 over the layers' capacity; the west edge of the
central gap at 81.5% (busiest gcell 94.4%), the east edge at 84.9% (100.0%), the macro
channels at 94.1% / 96.7% and 91.7% / 80.0% (horizontal / vertical busiest gcell). The
detailed router routed every run from 4 on with 0 violations in 8 to 10 seconds.

.. image:: ../doc/figures/congestion.png
   :width: 700
   :alt: congestion map of the release flow's global route

The read path
-------------

Release 3.0's scheme is kept: each macro's clock pins hang on its capture gates' leaf through
delay cells and a strong driver, aimed 0.30 ns before the latest sink on placement estimates
and trimmed on the routed wires to 0.33 ns before the latest register, with every sink inside
2.15 to 2.55 ns. Worst read path on sign-off's slow extraction, step by step:

.. list-table::
   :header-rows: 1

   * - step
     - release 3.0
     - trial (4 threads)
     - run 2
     - release flow (run 7)
   * - launch clock at A_CLK (late)
     - 2.458 ns
     - 2.467 ns
     - 2.403 ns
     - 2.472 ns
   * - clock to A_DOUT
     - 6.802 ns
     - 6.783 ns
     - 6.783 ns
     - 6.787 ns
   * - A_DOUT to D
     - 0.002 ns
     - 0.129 ns, two inverters
     - 0.138 ns, two inverters
     - 0.000 ns, the pin drives its three registers
   * - capture clock (early) plus reconvergence credit
     - 2.442 + 0.187 ns
     - 2.403 + 0.189 ns
     - 2.288 + 0.179 ns
     - 2.423 + 0.190 ns
   * - setup and uncertainty
     - 0.333 + 0.250 ns
     - 0.325 + 0.250 ns
     - 0.323 + 0.250 ns
     - 0.327 + 0.250 ns
   * - slack
     - +0.285 ns
     - +0.138 ns
     - +0.070 ns
     - +0.277 ns

The region gave back the +0.13 to +0.14 ns that the inverter pairs took; the rest of the
difference to release 3.0 (0.008 ns) lies in the capture clock's arrival, within the trim's
tolerance. Sign-off's setup of the release flow, +0.279 ns, is within 0.012 ns of release
3.0's +0.291 ns.

Hold
----

Hold at the fast corner is repaired with delay cells alone (``repair_hold`` bars the buffers).
Release 3.0 left five ``sg13g2_buf_1`` among its 608 hold cells. Tracing the compact layout's
stages found the cause: ``repair_timing -setup`` pads hold itself where it changes the clock
tree or moves cells, before the delay-cell repair runs and while buffers are allowed, and the
first compact runs had 2 such buffers after the clock tree and 14 more after the global-route
repair (15 left at the end). ``repair_hold`` now first makes every hold cell that is a buffer
into ``sg13g2_dlygate4sd1_1`` where its path keeps 1.0 ns of setup (each had 4.4 ns or more),
and the ECO stage does the same where it repairs no hold. In the release flow the clock-tree
stage swapped 3 and the global-route stage 15, and the final layout has 694 hold cells, all
delay cells (341 ``dlygate4sd1_1``, 80 ``dlygate4sd2_1``, 273 ``dlygate4sd3_1``).

Other classes
-------------

Worst slack by class on the release flow's layout, at the slow corner: the correlator +0.580
ns, the crossing bound from fabric to core +0.518 ns, the sequencer into the addresses
+0.722 ns, and the east outputs +0.236 ns, the least after the read path. The east count
registers sit beside the west inputs, about 2,900 µm from the east pins, and the path reaches
the edge through four inverters, the last an ``inv_1`` with 0.88 ns of slew at the pin; on the trial's layout they sat in the middle of the band, about 1,580 µm from the west edge,
with +1.199 ns. It meets the grade's 4.50 ns output delay and was
not changed. Every other class keeps 0.84 ns or more.
