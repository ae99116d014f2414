Closure of the read path at 7.50 ns
====================================

The trial (`trial at 7.50 ns <35_grade_trial.rst>`_) met every class at 7.50 ns with the read
path worst at +0.188 ns, but failed the project's insertion check: the capture registers
reached 2.567 ns against the 2.55 ns end of the window with its 0.15 ns margins, with the SRAM
clock pins at 2.157 to 2.241 ns. The closure keeps the RTL and the placement and works on the
clock around the read path, as the design plan's lever table asks (design plan, section
133 MHz grade). Every run below is ``make final THREADS=8`` from the RTL, 1 to 3 minutes, and
sign-off's ``--only slack,electrical`` on its layout, 1.5 to 2 minutes.

Changes
-------

``flow/cts.tcl`` takes each SRAM's A_CLK and A_BIST_CLK off the net before the tree is built.
After the tree and the root chain, the macro's three capture gates are joined on the leaf of
the first one where that leaf has room under the fanout limit of 8, and the macro's clock
pins hang on that leaf through delay cells and a buffer beside the pins (``sram_clock*``,
dont_touch). The chain is sized on placement estimates to put the macro 0.30 ns before the
latest sink. The capture registers stay where the tree puts them, late behind their gates.

``flow/eco.tcl`` sets each macro's clock again on the routed wires before the root trim: each
stage of its chain may change to another buffer or delay cell, with the driver kept at
``sg13g2_buf_4`` or larger, or a stage may be added or removed, until the macro arrives 0.33 ns
to 0.34 ns before the latest register. The root trim then centres the whole spread in the
window. Hold is repaired with delay cells alone in the clock tree, routing and ECO stages
(``repair_hold`` in ``flow/settings.tcl`` bars the buffers while it runs).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - SRAM branch on the capture gates' leaf, 0.36 ns lead on estimates, no routed trim
     - flow read path +0.414 ns before the ECO stage; insertion check failed with a spread of
       0.504 ns (2.113 to 2.617 ns), because the routed spread came out 0.14 ns wider than the
       estimates
   * - 2
     - routed trim of each SRAM branch to 0.35 ns before the latest register
     - insertion passed (0.343 ns); sign-off setup +0.292 ns, hold +0.093 ns; electrical
       failed: a leaf that already drove eight sinks got the SRAM branch as a ninth
   * - 3
     - a full leaf lends its input net to the branch; capture gates delayed at their clock
       input while their group stays before the latest register
     - the ECO stage stopped on a wrong call to destroy a trial cell (mended); after the
       mend no capture gate was delayed, because the smallest step, a buffer at the gate's
       clock pin, moved a group by 0.10 ns against 0.06 to 0.08 ns of room. The capture step
       was taken out again.
   * - 4
     - run 3 without the capture step
     - sign-off setup +0.308 ns, hold +0.100 ns, electrical passed, insertion passed; the
       worst read path's macro and capture registers still met only at ``clkbuf_1_0_0_clk``,
       since the macro hung on its forward gate's leaf and the worst registers sat behind the
       center gate on another leaf
   * - 5
     - the three capture gates of a macro joined on one leaf
     - sign-off setup +0.312 ns, reconvergence credit 0.191 ns against 0.144 ns
   * - 6
     - hold repaired with delay cells alone
     - hold cells 297 ``dlygate4sd1``, 61 ``dlygate4sd2``, 223 ``dlygate4sd3`` and 6
       ``buf_1`` (the trial's repair had used 429 ``buf_1``); insertion failed by 1 ps (2.551 ns): the root trim
       left the middle 25 ps late, more than the 19 ps of room that a 0.35 ns lead left
   * - 7
     - lead on the routed wires 0.33 ns
     - insertion passed, 0.318 ns (2.190 to 2.508 ns); sign-off setup +0.291 ns, hold +0.098
       ns at the fast corner; the layout that ``make signoff`` signed off
       (``runs/37_release_3_0.rst``)

The levers
----------

Each lever is measured on the worst read path of sign-off's setup report, trial against run 7.
The worst path moved from bank 2's south macro to bank 0's south macro, whose capture
registers are the earliest of all.

.. list-table::
   :header-rows: 1

   * - step of the worst path
     - trial
     - run 7
     - lever
     - worth
     - plan's estimate
   * - launch clock at A_CLK (late)
     - 2.488 ns
     - 2.431 ns
     - SRAM clock pins early
     - +0.057 ns
     - skew: +0.08 to +0.10 ns
   * - capture clock at CLK (early)
     - 2.419 ns
     - 2.408 ns
     - capture registers late
     - -0.011 ns
     -
   * - clock to A_DOUT
     - 6.822 ns (A_CLK slew 0.089 ns, 21.3 fF)
     - 6.794 ns (A_CLK slew 0.041 ns, 17.8 fF)
     - sharper A_CLK slew, lighter A_DOUT load
     - +0.028 ns
     - +0.02 to +0.04 ns
   * - reconvergence credit
     - 0.157 ns (shared to 1.65 ns)
     - 0.188 ns (shared to 1.97 ns)
     - longer shared clock path
     - +0.030 ns
     - about +0.01 ns each 0.1 ns
   * - A_DOUT to D, setup
     - 0.002 ns, 0.327 ns
     - 0.001 ns, 0.327 ns
     - capture registers at the pins
     - already in the trial
     - +0.054 ns against release 2.0
   * - slack
     - +0.188 ns
     - +0.291 ns
     - every lever
     - +0.103 ns
     - +0.15 to +0.19 ns
   * - skew alone (launch and capture)
     -
     -
     -
     - +0.046 ns
     - +0.06 to +0.08 ns

The skew fell short of the plan's estimate because the window binds it. Every sink must lie
within 2.15 to 2.55 ns, so the macros can lead the latest register by about 0.33 ns at most,
and the latest register is not a capture register: bank 0's capture registers reach only
2.42 to 2.43 ns, 0.08 ns before the latest sink, so their macros lead them by about 0.20 ns.
The other six macros lead theirs by 0.22 to 0.31 ns. A buffer at a capture gate's clock pin
was too coarse to take up those 0.08 ns (run 3). The slew, load and shared-path levers came in
as the plan estimated.

Hold
----

Useful skew moves the hold checks of the capture registers and the paths after them. With
the delay-cell repair, sign-off's hold at the fast corner is +0.098 ns (trial +0.101 ns). Run
7's final layout holds 608 hold cells: 603 delay cells (302 ``dlygate4sd1``, 62
``dlygate4sd2``, 239 ``dlygate4sd3``) and 5 ``buf_1``. The repair itself cannot choose a
buffer, so those five were most likely resized by a later setup repair, which was not traced.

Not done
--------

The capture registers were not clocked later to use the 0.08 ns of room at bank 0, and the
SRAM branches are sized on the flow's extraction, which reads the routed spread 0.01 to 0.03 ns
apart from the project's insertion check on the final extraction.
