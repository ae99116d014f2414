Cascade port registers
======================

Release 4.0's placer set the cascade port registers far from their pins. The east output
registers lie beside the west inputs, 2,917 to 3,009 µm from the east pins, and the port path
reaches the edge through two inverters that repair put there, with 0.50 ns of slew at
``east_count[11]`` on the flow's extraction. The west input registers lie 198 to 290 µm from
their pins. Release 5.0 places each of them within 100 µm of its pin, so that the band is
crossed by the register-to-register path inside the cascade, which has a whole period.

Every run below is the flow from the floorplan to the final layout at 4 threads, on the RTL of
release 4.0 (5379c68). Main's flow at 4 threads gave the same placed and final timing as the
release run at 8 threads, and serves as the reference.

Placement regions
-----------------

Placement puts the cascade port registers in two inclusive regions, one along the west edge
of the core and one along the east edge, beside the capture registers' regions. Each strip is
50 µm wide and spans the rows of the cascade pins widened by 50 µm above and below (297.66 to
549.06 µm), well inside the band between the macro halos (208.68 to 638.04 µm). The registers
are found from each ``west_*`` and ``east_*`` port's net, through the port buffer and any other
repeater, to the one register in ``u_cascade`` that it feeds or that drives it. The repeaters
on the way join the register's group, so that the port buffers are not pushed out of the strip
to its inner side. No other cell was placed in either strip.

The placer draws the registers to the strip's inner side, towards the cascade logic, so the
width sets the distance. The read path moved from run to run with no order in the width.
In the 40 µm run the clock tree clocked bank 0's south capture registers 0.13 ns earlier than
in the reference, and the ECO stage aims every macro 0.33 ns before the latest register of the
block, not before its own capture registers. The final setup slack below is the read path in
every run. The ECO stage reports itself incomplete where setup stayed negative (30 µm) or hold
at the fast corner stayed under its 0.08 ns floor. At 60 and 80 µm that hold path ends at an
SRAM data input, not at the cascade.

.. list-table::
   :header-rows: 1

   * - strip
     - register to pin (µm), placed
     - placed setup WNS / TNS (ns)
     - final setup (ns)
     - final hold, fast (ns)
     - ECO stage
   * - none (reference)
     - 197.9 to 3,009.3
     - -0.104 / -0.400
     - +0.266
     - +0.098
     - repaired
   * - 30 µm
     - 32.1 to 66.1
     - -0.158 / -1.343
     - -0.011
     - +0.088
     - incomplete
   * - 40 µm
     - 40.7 to 79.4
     - -0.173 / -4.294
     - +0.081
     - +0.079
     - incomplete
   * - 50 µm
     - 52.2 to 87.1
     - -0.104 / -0.386
     - +0.174
     - +0.087
     - repaired
   * - 60 µm
     - 61.5 to 89.2
     - -0.105 / -2.638
     - +0.251
     - +0.079
     - incomplete
   * - 80 µm
     - 79.2 to 122.5
     - -0.132 / -3.539
     - +0.157
     - +0.068
     - incomplete

At 80 µm the floorplan check failed on 12 registers. The flow keeps 50 µm, which leaves the
placed timing as it was, lets the ECO stage finish and keeps every register within 87.1 µm.
At 40 µm the placed WNS came from the recovery paths of the core reset from ``test_mode``,
whose buffer tree ended in ``buf_1`` stages with 0.32 ns of slew. The later stages repair
these paths, and they kept +0.71 ns on that run's final layout.

Before and after
----------------

Distances are wire lengths along x and y from the register's centre to its pin's centre,
as the floorplan check measures them. Port slack is at the slow corner for setup and the fast
corner for hold, on placement estimates or on the flow's extraction of the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0's flow
     - 50 µm strips
   * - west registers to their pins, least / median / most (µm), placed
     - 197.9 / 237.8 / 289.7
     - 52.2 / 57.3 / 75.3
   * - the same, routed
     - 197.9 / 237.8 / 289.7
     - 44.5 / 54.0 / 67.2
   * - east registers to their pins, placed (µm)
     - 2,917.4 / 2,974.0 / 3,009.3
     - 53.1 / 60.3 / 87.1
   * - the same, routed
     - 2,890.5 / 2,958.1 / 3,012.2
     - 53.1 / 60.3 / 87.1
   * - placed setup WNS / TNS (``place_timing.txt``)
     - -0.104 / -0.400 ns
     - -0.104 / -0.386 ns
   * - east outputs, setup, placed / final
     - +0.490 / +0.473 ns
     - +2.206 / +1.662 ns
   * - slew at ``east_count[11]``, final
     - 0.501 ns, after ``inv_2`` and ``inv_4``
     - 0.116 ns, after the port buffer (made a delay cell by hold repair)
   * - west inputs, setup placed / final, hold final
     - +3.593 / +1.495 / +0.144 ns
     - +3.741 / +1.531 / +0.208 ns
   * - east outputs, hold final
     - +0.434 ns
     - +0.155 ns
   * - inside the cascade, setup placed / final
     - +2.824 / +2.515 ns
     - +1.280 / +1.221 ns
   * - final setup / hold (``final_timing.txt``)
     - +0.266 / +0.098 ns
     - +0.174 / +0.087 ns
   * - global route
     - 50 gcell edges over the adjusted capacity by 50 tracks
     - 59 edges by 66 tracks, all with free tracks
   * - routing violations
     - 0
     - 0

The worst placed path is an SRAM read into a capture register in both, at -0.10 ns on ideal
clocks (``u_bank3`` ``center_north[6]`` before, ``u_bank1`` ``forward_north[57]`` after),
which the SRAM clocks' lead turns positive once the tree is built. The register-to-register
paths inside the cascade now cross the band and lose 1.3 ns, but keep +1.22 ns within their
whole period.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` finds each cascade port's register in the same way and
requires it within 100 µm of its pin. On the new layout it passed on the placed database with
its spare cells (``make checks``) and on the routed one (``make floorplan-routed``). On
release 4.0's placed database with its spare cells it failed on all 38 registers and on
nothing else, exit 1::

    FAIL  east_row_sync[0] is 3009.3 um from its register u_cascade.east_row_sync\[0\]$_DFF_PP0_, at most 100 um
    FAIL  east_row_sync[1] is 2917.4 um from its register u_cascade.east_row_sync\[1\]$_DFF_PP0_, at most 100 um
    FAIL  west_count[7] is 197.9 um from its register u_cascade.west_count_port\[7\]$_DFF_PP0_, at most 100 um
    FAIL  west_count_valid is 289.7 um from its register u_cascade.west_count_valid_port$_DFF_PP0_, at most 100 um
    pass  38 cascade pins with their registers found
    check_floorplan: 38 misses

It failed in the same way on release 4.0's routed database (38 misses, up to 3,012.2 µm). On
the placed database before the spare cells it also failed the three spare checks, as it must.

CI's flow checks (``make ci-flow``) passed on the new placement: the placed-design checks,
the floorplan check, the equivalence of the synthesized and placed netlists with the RTL, and
the early sign-off run. Moving the layout tool's own steps out of ``flow/`` changed nothing:
main's flow with and without the move gave the same final DEF and netlist.

Not run
-------

Sign-off was not run on the new layout, so the slack, electrical and power figures above are
the flow's own. The read path's +0.174 ns on the flow's extraction is 0.09 ns under the
reference's, and the path report on sign-off's extraction was not run. The power of the
cascade's nets, which now cross the band in every cycle of the workload until the west port
registers are clock-gated, was not measured. The RTL with the gated west port registers was
not available, and its registers keep the ``u_cascade.west_*`` names that the query follows.
