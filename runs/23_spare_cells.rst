Spare cells and the pin contract
================================

Release 2.0 adds spare cells for metal-only ECOs (design plan, section Floorplan) and holds
every build to the pin map that the chip abuts. The spare stage ``3_1_spares`` runs between
the first global placement and the scan chains, and ``make checks`` reads its database. The
flow ran to GDS and the hand-off views on commit 791fe8f, the memory test RTL of commit
7f86682 with the spare stage, with ``THREADS=6``.

.. code-block:: text

   spares: band 208.68 to 713.64 um, central gap 1597.36 to 2092.08 um
   spares: 52 groups, columns 229.32 um and band rows 168.32 um apart, 142.2 um from a grid point at most
   spares: legalizing moved 445 other cells, 12.48 um at most
   spares: 884 cells in 52 groups, 13303.2 um2; the farthest logic cell, output184, is 151.3 um from a group

The stage took 2.3 seconds, ``make gds`` from an empty build folder 2 minutes 31 seconds,
``make handoff`` after it 3 minutes 3 seconds and ``make ci-flow`` 1 minute 33 seconds on the
built design. After the flow the 884 spares are all in place with their masters and
dont_touch, none resized or removed, and the later legalizations moved 87 of them by at most
15.4 µm. The floorplan check on the final database still finds 52 complete groups and
151.3 µm.

Figures
-------

The run without spares is the same RTL built from commit 7f86682 with the ECO stage's fix
below, in a scratch copy. Setup and hold are the flow's own figures on its extraction at the
end of ``flow/finish.tcl``. Logic cells leave out spares, fill and antenna diodes.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - logic cells, area
     - 33,162, 608,270 µm²
     - 33,665, 613,699 µm²
   * - spare cells, area
     - 0
     - 884, 13,303 µm² (2.1% of the standard cells)
   * - utilization, macros included
     - 55% (1,809,242 µm²)
     - 55% (1,827,974 µm²)
   * - setup WNS, slow corner
     - +0.965 ns
     - +0.887 ns
   * - hold WNS, slow and fast corners
     - +0.317 ns, +0.109 ns
     - +0.291 ns, +0.108 ns
   * - ``clk`` insertion at the slow corner
     - 2.142 to 2.467 ns
     - 2.150 to 2.512 ns
   * - flip-flops in chains, gated
     - 5,272, 3,864
     - 5,272, 3,864

Sign-off's layout, logic and timing checks (``--only`` equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks,
electrical) passed on the layout with spares, 16 of 16, with setup slack +1.034 ns and hold
slack +0.081 ns. The same run on release 1.1's RTL with spares passed as well, at +1.019 ns
and +0.076 ns. The spares are reported by no check and need no entry.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  slack        42 of 42 items passed, 234 s
   PASS  lvs          10 of 10 items passed, 1542 s
   SIGNOFF PARTIAL colusa_c2c (not signed off): 16 passed; not run: lock, design, bench, ...

The own scripts other than the clock insertion check passed on this run's netlist and views.
The gated-flop count of ``scripts/gated_flops.py`` gives 5,272 flip-flops, 3,864 of them
behind 112 clock gates, with the 104 spare flip-flops left out.

.. code-block:: text

   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5272 flops each shift in exactly its length
   PASS check_liberty 0.010 ns worst difference (20% of its tolerance), 5024 arcs in 5 models
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_pins.csv

Faults found on the way
-----------------------

Each tie first drove a net of its own name. A SPEF reader takes ``name:14`` for pin 14 of
instance ``name`` when such an instance exists, so sign-off's extraction found 208 loaded
nets without parasitics, the four tie nets of every group. The nets are now named
``spare_*_low_N``.

The run without spares stopped in the ECO stage with ODB-0368 on release 1.1's RTL. The root
trim tried a shorter delay cell on the ``hclk`` root stage, which is dont_touch, and
``replace_cell`` refuses that. The stage now releases the cell for the swap, as it already
did for a removal. The layouts with spares had not reached that case.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it gave
   * - ``scripts/check_floorplan.tcl`` (``CHECK_DATABASE``)
     - the spare database with group ``spare_c07_r4``, in the north part of the central gap, moved 180 µm south
     - ``FAIL largest distance from a logic cell to its nearest spare group 279.3 um (output234)``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - groups ``spare_c00_r2`` to ``spare_c04_r2`` removed
     - ``FAIL 47 complete spare groups of 10 cell types, at least 48``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - one inverter of ``spare_c05_r2`` removed, one XOR2 input and one flip-flop clock left open
     - three FAIL lines (the group's counts, 2 inputs untied, 103 of 104 clocks tied), exit 1
   * - ``flow/checks.tcl``
     - a register's clock pin left open beside the spares
     - ``FAIL timing setup: Warning: There are 105 unclocked register/latch pins.`` with only that register listed, exit 1
   * - ``scripts/compare_pins.py``
     - the build's pin map with ``pix_ready`` moved 0.48 µm east
     - ``FAIL compare_pins 1 difference``, the map row differs in ``offset_um`` and ``x_um``
   * - ``scripts/compare_pins.py``
     - the build's LEF with the same pin moved, then both
     - ``FAIL compare_pins 1 difference`` (place), then 2 differences

The check on ``flow/checks.tcl`` ran on release 1.1's RTL with spares, the others on this
run's databases and views. With group ``spare_c00_r2`` alone removed the floorplan check
passed on release 1.1's RTL, because the groups above and below it still reach every cell at
the band's west end. A group moved out of the central gap fails it.

The released pin map equals release 1.0's (sha256 28352fe7…). ``make pin-compare`` passed on
the build, with 263 LEF signal pins and 263 map rows, and on the views of releases 1.0 and 1.1.

Not run or open
---------------

``make clock-insertion`` fails on the layout with spares (``FAIL clock_insertion none
STA-2200``). The script reads the net of every unannotated driver and stops on a spare's
open output, and once past that it counts the 104 tied spare clock pins as reached by neither
clock. A copy of the script that skips a missing net and leaves ``spare_*`` out of its sink
list passed, 0.362 ns skew within 2.15 to 2.55 ns. The script itself was not changed here.
Power, IR drop, the function checks, the budgets script and the record were not run. Equivalence
and early sign-off in CI still read ``3_place``. An early run on the spare stage's DEF passed
the same three checks.
