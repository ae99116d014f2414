Trial of the compact outline at 224 rows
========================================

Release 3.0's RTL (the grade's RTL freeze, 5379c68) and release 3.0's flow, with only the
outline changed: 224 rows, a die of 3386.88 × 846.72 µm, the north pins at 0.96 µm and the
south pins at 1.92 µm on their own pitch settings, 17 spare columns and the floorplan check's
figures of 62.9% (design plan, section Release 4.0: the compact outline). The constraints are
the grade's (``constraints/func_133.sdc``). Two runs make up the trial:

* the first global route, ``make global-route THREADS=8`` on the outline settings of commit
  dcfd67f with ``flow/place.tcl`` of release 3.0 (808c5ee), and ``make congestion-map`` on its
  database;
* the whole flow to the final layout, ``make final THREADS=4`` on the same settings with the
  north pins on the Metal4 tracks inside the halos (``flow/pins.tcl`` of dcfd67f) and the
  hold-buffer swap of the closure turned off, then ``signoff run
  signoff/colusa_c2c_compact.toml --only slack,electrical``, the path report, the insertion
  check, the port check and the own drop check of the placed database.

The flow repeats exactly only at one thread count, so the two runs differ in their placement;
the whole-flow run gave 27 tracks of global-route overflow against the first run's 18. The
machine was shared with other runs.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - trial
   * - die
     - 3689.28 × 922.32 µm
     - 3386.88 × 846.72 µm (2,867,739 µm²)
   * - utilization at the floorplan (545,372 µm² of cells, 1,200,819 µm² of macros)
     - 52.9%
     - 62.9% (floorplan check: within 1.5 points of 62.9%)
   * - utilization after placement, spare cells included
     - 54.7%
     - 65.0% (floorplan check: under 70.9%)
   * - central gap, between halos
     - 506.72 µm, 494.72 µm
     - 204.32 µm, 192.32 µm
   * - north pins
     - 1.92 µm apart
     - 0.96 µm apart, 1620.48 to 1789.44 µm, inside the halos (1597.36 to 1789.68 µm)
   * - spare groups, reach from the farthest logic cell
     - 52 groups, farthest cell 151.7 µm from a group
     - 53 groups (17 columns 198.04 µm apart, three band rows 143.12 µm apart, two in the
       gap's notches), farthest cell ``u_diff_output._0594_`` 128.7 µm from a group

The floorplan check passed every item on the placed design with its spares.

Global route
------------

``reports/global_route.txt`` of the first run::

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          139511         48414           34.70%             0 /  1 /  9
   Metal3          255681        134875           52.75%             1 /  0 /  8
   Metal4          334158         80162           23.99%             0 /  0 /  0
   Metal5          626691        155111           24.75%             1 /  0 /  1
   Total          1356041        418562           30.87%             2 /  1 / 18

No gcell edge is over the layers' capacity. 18 edges are one track over the capacity that the
layer adjustments leave (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15 held back for the
detailed router), each with free tracks. Release 3.0's routed layout had 13 such edges.

.. image:: ../doc/figures/congestion_trial.png
   :width: 700
   :alt: congestion map of the trial's global route, horizontal layers above and vertical below

The map (``doc/figures/congestion_trial.png``, drawn by ``scripts/congestion_picture.py`` from
``scripts/congestion_map.tcl``'s table) shows each 7.2 µm gcell's usage over capacity as the
router left them, held-back shares included: Metal3 and Metal5 above, Metal2 and Metal4 below,
blue under 50%, green at 70%, yellow at 85%, orange at 100% and red over it, macros outlined.
Over the macros the vertical layers are blocked (orange).

.. list-table::
   :header-rows: 1

   * - place
     - release 3.0 (routed layout)
     - trial
   * - west edge of the central gap, Metal3 and Metal5 across the band
     - 1,749 of 2,400 tracks (72.9%), busiest gcell 88.9%
     - 1,615 of 2,056 tracks (78.6%), busiest gcell 94.1%
   * - east edge of the central gap
     - 2,064 of 2,400 (86.0%), busiest 102.9%
     - 1,895 of 2,056 (92.2%), busiest 100.0%
   * - west macro channel, busiest gcell horizontal / vertical
     - 83.3% / 96.7%
     - 94.1% / 96.7%
   * - east macro channel
     - 88.2% / 76.7%
     - 91.2% / 86.7%
   * - worst gcell
     - 103.3%, Metal2 and Metal4
     - 105.9%, Metal3 and Metal5 at (2548.8, 237.6) µm

The busiest place is bank 2's south pin edge beside the channel to bank 3, where the memory
test's bit-mask register drives the macro's 64 A_BIST_BM pins through a buffer tree along the
edge, among the capture registers and address drivers. The design plan's estimate of 43% of
the router's tracks at the gap's edges counted crossing nets only; the map counts the
held-back shares as used, so its figures are higher, and they are the router's own. The east
edge is busier than the west, as in release 3.0: the placer sets the crossbar and lanes a
little east of the gap.

Pin access
----------

The router's pin access found access points for every cell pin (``#stdCellPinNoAp = 0``,
``pin_access`` on the global-route database). The ports are reached from the routing itself:
``scripts/port_access.py`` on the trial's final DEF found every north pin with a routed net
reached on Metal4 inside its rectangle, 168 of 168, and 48 of 48 south, 19 of 19 east and west.
The other 9 north pins are the AHB-Lite inputs that no cell reads (HBURST, HPROT, HMASTLOCK,
HTRANS[0]), with nothing to route. The detailed router ended with 0 violations.

Timing by class
---------------

On placement estimates after the tree, the flow's setup was +0.139 ns and hold +0.101 ns at
the fast corner (first run). On the first global routes before repair, setup was +0.190 ns and
hold -0.044 ns at the fast corner; after repair +0.222 ns and +0.080 ns.

Sign-off's slack and electrical checks on the whole-flow run's final layout passed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=7.5 setup_slack_ns=0.13969 hold_slack_ns=0.090077

Worst slack of each class at the slow corner on sign-off's extraction (path report):

.. list-table::
   :header-rows: 1

   * - class
     - release 3.0 setup / hold (ns)
     - trial setup / hold (ns)
   * - read path, A_CLK to the capture registers
     - +0.285 / +5.734
     - +0.138 / +5.773
   * - capture registers to the crossbar taps
     - +2.057 / +0.780
     - +1.440 / +0.520
   * - crossbar taps to the multipliers
     - +1.924 / +0.494
     - +1.631 / +0.492
   * - interpolator sum
     - +1.477 / +0.474
     - +1.686 / +0.544
   * - lane differences
     - +3.860 / +0.420
     - +3.146 / +0.407
   * - arbiter and difference output
     - +2.307 / +0.404
     - +2.189 / +0.373
   * - correlator row sum
     - +1.007 / +0.425
     - +0.763 / +0.491
   * - correction step
     - +2.333 / +0.401
     - +2.285 / +0.517
   * - correction into the next row's bank rows and addresses
     - +1.850 / +0.508
     - +0.803 / +0.492
   * - row sequencer into the crossbar selects
     - +2.034 / +0.496
     - +1.070 / +0.619
   * - coefficients
     - +1.005 / +0.386
     - +0.677 / +0.391
   * - into the SRAM pins
     - +3.286 / +0.341
     - +3.522 / +0.303
   * - crossing bound, fabric to core / core to fabric
     - +1.522 / +5.681
     - +0.830 / +5.583
   * - pixel inputs, ``pix_ready``
     - +1.287, +2.898
     - +1.372, +2.727
   * - difference outputs
     - +2.221
     - +2.037
   * - west inputs, east outputs
     - +1.387, +0.980
     - +1.584, +1.199
   * - AHB-Lite inputs, outputs
     - +5.666, +7.303
     - +5.546, +7.285
   * - scan outputs
     - not in the trial's report
     - +1.597
   * - memory test: controller to collars, collars to BIST pins
     - +2.982, +3.550
     - +3.632, +3.623
   * - memory test: A_BIST_EN bound (7.10 ns)
     - +5.141
     - +5.195
   * - memory test: capture to compare, compare to controller
     - +1.581, +1.137
     - +1.637, +0.913

Release 3.0's column is its trial's path report (run record "Trial of release 2.1's RTL at
7.50 ns"), but for the read path, which is release 3.0's final figure. The AHB-Lite and pixel
paths, which the smaller north notch moved into the band, kept 1.37 ns and more.

The read path, step by step against release 3.0's final layout:

.. list-table::
   :header-rows: 1

   * - step
     - release 3.0
     - trial
   * - launch clock at A_CLK (late)
     - 2.458 ns
     - 2.467 ns
   * - clock to A_DOUT
     - 6.802 ns
     - 6.783 ns
   * - A_DOUT to D
     - 0.002 ns, the pin drives its three registers
     - 0.129 ns, through two inverters
   * - capture clock at CLK (early) plus reconvergence credit
     - 2.442 + 0.187 ns
     - 2.403 + 0.189 ns
   * - setup and uncertainty
     - 0.333 + 0.250 ns
     - 0.325 + 0.250 ns
   * - slack
     - +0.285 ns
     - +0.138 ns

The capture registers were no longer at their pins. Measured from each register to its
macro's A_DOUT pin on the placed design, release 3.0 had a median of 33 µm and at most 84 µm;
the trial 53 µm, 212 µm at the 90th percentile and 378 µm at most, with 442 of the 1,536
registers over 100 µm away. With the band 15% lower and the notch smaller, the placer drew them
towards the crossbar, and repair then drove 106 of the 512 A_DOUT nets through inverter pairs.
The first run at 8 threads, taken on to the final layout with the placement change below,
showed the same at +0.070 ns on the read path.

Insertion on placement estimates (``reports/clock_tree.txt``, first run): ``clk`` 2.134 to
2.586 ns at the slow corner, 0.453 ns of spread, the SRAM clock pins at 2.134 to 2.207 ns;
``hclk`` 2.466 to 2.475 ns. The whole-flow run gave 2.137 to 2.528 ns. Release 3.0 had 2.143
to 2.516 ns. On the routed layout of the whole-flow run, the own insertion check passed with
0.329 ns of spread, every sink within 2.15 to 2.55 ns.

Static drop of the placed database
----------------------------------

``make power-workload-placed`` and ``make power-mbist-placed`` on the whole-flow run's placed
database (``scripts/power_drop.tcl``, ideal clocks and placement estimates, feed points from
the compact grid: 220 VDD and 180 VSS, four VSS feed rows)::

   power_drop: 24.20 mW, 8.45 mW of it in the SRAMs
   power_drop: VDD drop 4.120 mV, 0.343%, at u_pixel_input.port_data\[13\]$_DFF_P_ (1605.6520, 702.5880)
   power_drop: VSS drop 1.575 mV, 0.131%, at rebuffer4591 (1128.6560, 442.5650)
   PASS power_drop 0.343% VDD, 24.20 mW, each rail within 3.0%

and with the memory test's activity::

   power_drop: 86.10 mW, 72.70 mW of it in the SRAMs
   power_drop: VDD drop 4.129 mV, 0.344%, at u_pixel_input.port_data\[13\]$_DFF_P_ (1605.6520, 702.5880)
   power_drop: VSS drop 2.279 mV, 0.190%, at rebuffer4726 (1208.6050, 359.3120)
   PASS power_drop 0.344% VDD, 86.10 mW, each rail within 3.0%

Release 3.0's placed database gave 0.252% VDD and 0.233% VSS with the memory test (86.2 mW).
The worst VDD drop moved to the north notch, between the VDD feed rows at 585 and 765 µm. Both
stay far inside 3% per rail. The release 3.0 figures of release 3.0's own layout in the
columns above come from ``scripts/check_floorplan.tcl`` run on its placed database.

Fixes by cause
--------------

* Placement: the capture registers are held in a strip along their macro's pin edge, so that
  each A_DOUT pin drives its three registers directly again (closure record).
* Global routing: the placer is given the router's layer shares, so that it judges room for
  routes as the router will. The remaining edges over the adjusted capacity have free tracks
  and the detailed router routes them clean.
* Electrical: the first run at 8 threads left three unused reset inputs of capture registers
  at 2.517 ns of slew against 2.507 ns, on a tie net that repair had merged and buffered across
  1,600 µm; each tied input gets its own tie cell (closure record).
* No RTL change: every class but the read path keeps 0.67 ns or more, and the read path's loss
  has a placement cause.

Not run on the trial: the function, equivalence, layout, DRC, LVS, power and IR checks of
sign-off, and the own scripts other than those named above.
