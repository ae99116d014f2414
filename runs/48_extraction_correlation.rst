Extraction correlation of release 5.1
=====================================

Release 5.0's clock insertion check passed on the flow's own slow SPEF (2.174 to 2.536 ns) and
the same layout read 2.258 to 2.699 ns on the slow SPEF that sign-off extracts and the hand-off
carries. This record finds the cause on release 5.0's signed-off layout (GDS 40a936f4...,
built from 324c441), before any change to the tree, and gives the flow's extraction as now set
up.

Arrivals with each file in one timing session
---------------------------------------------

Release 5.0's final DEF was read once with the slow Liberty, the functional constraints and two
corners of the same slow libraries, the flow's ``6_final_slow.spef`` (its extraction with the
slow corner's 1.12 capacitance scale) on one and sign-off's ``slow_1p08V_125C.spef`` on the
other, derates off, and every ``clk`` and ``hclk`` sink's late arrival reported on both
(``report_arrival``, 5,718 ``clk`` sinks with the eight A_CLK pins, 92 ``hclk`` sinks). The
session was run twice, in OpenROAD, which sign-off times with, and in the layout tool:

.. list-table::
   :header-rows: 1

   * - clock
     - flow's file (ns)
     - sign-off's file (ns)
     - sign-off less flow, per sink (ns)
   * - clk
     - 2.174 to 2.536
     - 2.258 to 2.699
     - +0.074 to +0.188
   * - hclk
     - 2.343 to 2.356
     - 2.340 to 2.356
     - -0.005 to +0.002

On the same file the two timers agreed to 0.9 ps at every sink, so the difference is the
extraction's, not the delay calculation's. It grows with the branch: 0.084 ns at the earliest
sink (bank 3 north's A_CLK, 2.176 against 2.258 ns) and 0.186 ns at the latest
(``lane[2].u_lane.u_crossbar.forward_taps[10]``, 2.512 against 2.699 ns).

Net by net
----------

The two files were compared for all 1,276 clock nets (``clk``, ``hclk``, ``clknet_*``, the root
chains and the SRAM branches): total, ground and coupling capacitance, and the sum and count of
the resistors. Capacitance agrees (``clknet_0_clk``: 0.1021 pF in the flow's file, 0.1143 pF
with the 1.12 scale, against 0.1165 pF in sign-off's); resistance does not:

.. list-table::
   :header-rows: 1

   * - clock nets, release 5.0
     - resistors
     - resistance, sum (ohm)
   * - flow's file
     - 13,631
     - 159,270
   * - sign-off's file
     - 20,590
     - 648,876
   * - flow's extraction with the LEF's via resistance
     - 20,554
     - 647,451

One root-chain net, ``clk_root_delay11252`` (two delay cells, 1.5 fF), in the flow's file::

    *RES
    1 *75837:X *75836:A 16.4668

and in sign-off's, a wire of about 4.5 ohm between two via stacks of about 40 ohm::

    *RES
    1 *113460:X *5419:8 40.572
    2 *5419:8 *5419:21 44.224
    3 *5419:21 *113459:A 40.1936

Cause
-----

Sign-off's extraction sets each cut layer's resistance to the technology LEF's before it
extracts (Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm a cut). The flow sources the
platform's wire values (``setRC.tcl``) in every stage, and its ``set_layer_rc -via`` lines give
Via1 to Via4 2.0 ohm, TopVia1 0.4 and TopVia2 0.22, a tenth of the LEF's. The database keeps
what ``set_layer_rc`` sets, so the flow's extraction, which takes via resistance from the
database, read every via at a tenth of its resistance, and so did the placement estimates that
the tree builder balanced on. A clock branch crosses Metal1 to Metal4 at each buffer and sink,
so the longer the branch, the more it lost. The signal paths lose less, since their wires are
shorter against their cells: the flow's routed setup and hold were within 12 ps of sign-off's.

Set-up
------

``flow/settings.tcl`` reads the cut layers' resistance from the technology LEF and, after the
platform's wire values, sets each again with ``set_layer_rc -via`` (in kilo-ohm, as the
platform's file does), then checks that the database holds the LEF's value; every stage opens
the design through it. Nothing else of the extraction changed: the same rules file, the same
``extract_parasitics`` call, the 1.12 and 0.88 capacitance scales of the corners.

Release 5.0's layout extracted again in the layout tool with the LEF's via resistance and timed
in the same two-file session:

.. list-table::
   :header-rows: 1

   * - clock
     - flow's file (ns)
     - sign-off's file (ns)
     - sign-off less flow, per sink (ns)
   * - clk
     - 2.262 to 2.698
     - 2.258 to 2.699
     - -0.012 to +0.003
   * - hclk
     - 2.348 to 2.366
     - 2.340 to 2.356
     - -0.010 to -0.008

Every sink within 20 ps, so the flow's own extraction is used for every measurement of the
tree after routing; the fallback of reading sign-off's extraction in the ECO stage was not
needed. The remaining few picoseconds are capacitance: the flow's extractor gives the clock nets
about 2% more than sign-off's after the scale.

The placement estimates changed with the vias as well, and the tree builder now balances on
them: on the first layout built with the set-up the routed spread on sign-off's extraction was
2.300 to 2.615 ns (0.315 ns, against release 5.0's 0.441 ns), with no other change to the tree.
Its root chain had been sized on estimates that now run 0.21 ns under the routed middle (0.1 ns
before), which is why the chain's target fell from 2.25 to 2.14 ns (run record "Clock window of
release 5.1").

Routed setup and hold
---------------------

.. list-table::
   :header-rows: 1

   * - layout, figure
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - release 5.0, setup slow
     - +0.155
     - +0.167
     - 0.012
   * - release 5.0, hold slow
     - +0.254
     - +0.263
     - 0.009
   * - release 5.0, hold fast
     - +0.074
     - +0.081
     - 0.007
   * - first layout with the set-up, setup slow
     - +0.077
     - +0.078
     - 0.001
   * - first layout with the set-up, hold slow
     - +0.192
     - +0.181
     - 0.011
   * - first layout with the set-up, hold fast
     - +0.072
     - +0.066
     - 0.006

Release 5.1's own row is in the run record "Clock window of release 5.1". The flow's setup at
the fast corner is not comparable (release 5.0: +2.245 against +2.325 ns): its worst path
starts at ``test_mode``, a recovery path through the reset bypass, which the flow times free
and sign-off's functional mode holds at 0.

What was not done
-----------------

The typical corner was not compared (sign-off's power and the typical timing models read
sign-off's own extraction). The comparison scripts were throw-away sessions outside the
repository; their inputs were release 5.0's build and sign-off folders of the release run.
