Trial of release 2.1's RTL at 7.50 ns
======================================

Before any change for the 133 MHz grade, release 2.1's RTL (ECO 2 taken in, commit 5379c68)
was built with the release flow on the grade's constraints (``constraints/func_133.sdc``:
``clk`` 7.50 ns, crossing bound 7.50 ns, A_BIST_EN bound 7.10 ns, ``east_*`` output delay
4.50 ns, test ports 3.75 ns with chain 8's at 4.25 ns). ``make final THREADS=8`` on commit
e394709 ran synthesis, floorplan, placement, spare cells, scan chains, clock tree, routing,
the post-route ECO stage and the finishing stage in 1 minute 10 seconds. Sign-off's timing
ran on the final layout with ``signoff run signoff/colusa_c2c_133.toml --only
slack,electrical`` (1 min 28 s), and the path report (``scripts/path_report.tcl``) gave the
worst slack of each class at the slow corner on that run's slow extraction.

Result
------

On placement, before the clock tree, the flow's worst setup was -0.316 ns (total -2.254 ns).
Those ends are the flow's own paths from ``test_mode``, which the flow leaves free, through
the reset bypass to the collars' recovery checks, with the grade's 3.75 ns test-port delay on
ideal clocks. Sign-off's functional mode holds ``test_mode`` at 0, and after the clock tree
the same paths met by +0.285 ns.

Every class met at 7.50 ns, and sign-off's slack and electrical checks passed::

   setup_slack_func_slow_1p08V_125C_ns 0.188    hold_slack_func_fast_1p32V_m40C_ns 0.101
   setup_slack_shift_slow_1p08V_125C_ns 1.522   hold_slack_shift_fast_1p32V_m40C_ns 0.101

The project's own insertion check failed on the same layout: the capture registers, behind
their clock gates, reached 2.567 ns against the 2.55 ns end of the window with the end
margins, while the SRAM clock pins sat at 2.157 to 2.241 ns. The spread of 0.410 ns was
wider than the 0.40 ns between the margins, so no root trim could place it.

.. list-table:: worst slack by class at the slow corner, sign-off's extraction
   :header-rows: 1

   * - class
     - setup (ns)
     - hold (ns)
     - worst end
   * - read path, A_CLK to the capture registers
     - +0.182
     - +5.734
     - ``u_bank2.back_south[41]``
   * - capture registers to the crossbar taps
     - +2.057
     - +0.780
     - ``lane[3].u_crossbar.forward_taps[21]``
   * - crossbar taps to the multipliers
     - +1.924
     - +0.494
     - ``lane[0].u_back.product[2][15]``
   * - interpolator sum, rounding and saturation
     - +1.477
     - +0.474
     - ``lane[0].u_forward.pixel[5]``
   * - lane differences
     - +3.860
     - +0.420
     - ``lane[3].back_difference[7]``
   * - arbiter and difference output
     - +2.307
     - +0.404
     - ``u_diff_output.local_count[8]``
   * - correlator row sum
     - +1.007
     - +0.425
     - ``u_correlator.total[10]``
   * - correction step into C and the effective pitch
     - +2.333
     - +0.401
     - ``u_row_sequencer.pitch_effective[6]``
   * - correction into the next row's bank rows and addresses
     - +1.850
     - +0.508
     - ``u_bank2.back_bank_row[4]``
   * - row sequencer into the crossbar selects
     - +2.034
     - +0.496
     - ``lane[1].u_crossbar.back_select[1]``
   * - coefficients
     - +1.005
     - +0.386
     - ``lane[3].u_back.coefficient[26]``
   * - into the SRAM pins (address, data, enables, mask)
     - +3.286
     - +0.341
     - ``u_bank3.u_south.u_sram/A_DIN[50]``
   * - crossing bound, fabric to core
     - +1.522
     - no hold check
     - ``u_regfile.response_data[15]``
   * - crossing bound, core to fabric
     - +5.681
     - no hold check
     - ``u_ahb_slave.ahb_hrdata[28]``
   * - pixel inputs, ``pix_ready``
     - +1.287, +2.898
     - +0.455, +0.829
     -
   * - difference outputs
     - +2.221
     - +0.435
     - ``diff_valid``
   * - west inputs, east outputs
     - +1.387, +0.980
     - +1.122, +0.691
     - ``east_row_sync[0]``
   * - AHB-Lite inputs, outputs
     - +5.666, +7.303
     - +0.342, +0.532
     -
   * - memory test: controller to collars, collars to BIST pins
     - +2.982, +3.550
     - +1.012, +0.383
     -
   * - memory test: A_BIST_EN bound (7.10 ns)
     - +5.141
     - no hold check
     -
   * - memory test: capture to compare, compare to controller
     - +1.581, +1.137
     - +0.719, +1.002
     -

The read path's worst path, step by step, against the design plan's table for release 2.0's
layout at 7.50 ns (design plan, section 133 MHz grade):

.. list-table::
   :header-rows: 1

   * - step
     - release 2.0 at 7.50 ns
     - trial
   * - launch clock at A_CLK (late)
     - 2.495 ns
     - 2.488 ns
   * - clock to A_DOUT
     - 6.782 ns
     - 6.822 ns
   * - A_DOUT to D
     - 0.232 ns
     - 0.002 ns
   * - capture clock at CLK (early) plus reconvergence credit
     - 2.600 ns
     - 2.419 + 0.157 = 2.576 ns
   * - setup and uncertainty
     - 0.609 ns
     - 0.327 + 0.250 = 0.577 ns
   * - slack
     - -0.018 ns
     - +0.188 ns

The trial's layout already has the capture registers at their A_DOUT pins: each pin drives
its three capture registers directly, with no buffer, and the registers lie 9 to 45 µm from
the pin (21 fF on the net), so that lever of the plan (+0.054 ns against release 2.0) was in
place before any change. The capture registers' own clock gates put them about 0.2 ns after
the SRAM clock pins, as in release 2.0. The tree shares only the path down to
``clkbuf_1_1_0_clk`` (1.65 ns) between a macro and its capture registers.

Fixes by class
--------------

* Read path: closed by the clock (``runs/36_grade_closure.rst``), the SRAM clock pins early
  against their capture registers and on their own leaf, since the macro's clock-to-output
  cannot change. The same change must bring the spread inside the window, the insertion
  check's miss above.
* Every other class has at least 0.98 ns of setup at 7.50 ns, the east outputs least. No
  class calls for sizing or an RTL change, so the RTL stays release 2.1's, the lane pipeline
  keeps its stages and the twelve-cycle assertion stays as it is.
* Hold: +0.101 ns at the fast corner after the flow's repair. The repair is kept and made
  to use delay cells alone (closure record).

Not run on the trial: the function, equivalence, layout, DRC and LVS checks of sign-off, and
the own scripts other than the insertion check.
