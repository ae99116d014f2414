Design review
=============

The design plan was reviewed before design work by reviewers who took no part in writing it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. The plan now carries each fix. The last column names the bench run, assertion or flow run that covers the case. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The last center row of swath A is still being processed when swath B's first word arrives with ``pix_sof``. Switching PITCH and GAIN and clearing C at the input lets A's last row sum be applied with B's gain, so B's first center row can start up to a row off its pitch.
     - serious
     - The line buffer records which stored row carries ``pix_sof``. PITCH and GAIN are loaded and C is cleared in the set-up of the new swath's first center row, and the old swath's last row sum is not applied.
     - bench run ``swath_switch``: back-to-back swaths at full rate, a large row sum on the old swath's last row and a new PITCH and GAIN, then short swaths of 1 to 131 rows whose starts sweep across the set-up of a first center row
   * - The correction used S >>> GAIN, which rounds toward minus infinity. Every small negative sum raises C by one while small positive sums leave it, so C settles above the true pitch. At a gain of 16 or 17, C can only rise and ends at +32.
     - serious
     - q is S divided by 2^GAIN and rounded toward zero (the magnitude is shifted and the sign restored). GAIN is 0 to 15 and a larger write gets ERROR.
     - bench run ``convergence`` (start at ±0.4 row, and noise at lock), the reference model's convergence study, bench run ``ahb`` for GAIN over 15
   * - A two-flop synchronizer on the fabric reset keeps the slave in reset for two ``hclk`` cycles after HRESETn rises. A master's first transfer, which AHB-Lite allows in that cycle, completes with OKAY while HREADYOUT is high in reset, and is lost.
     - serious
     - ``ahb_hresetn`` is used directly, since AHB-Lite deasserts it synchronously, and its release is timed by recovery and removal checks. ``rst_n`` keeps its synchronizer.
     - bench run ``resets``: an access in the first cycle after each reset ends, and each reset alone in mid-traffic
   * - Two lanes with an eight-cycle frame miss the twelve-cycle correction (addresses at cycle 14) and take 144 or 152 cycles a row, not the 140 stated.
     - serious
     - Two lanes keep the four-cycle rotation and read each bank word in two consecutive frames, 140 cycles a row with the same correction timing.
     - not applicable: trial synthesis kept four lanes, so the two-lane schedule is not built
   * - The cell limit of 62,000 lets synthesis reach 93,000 cells, three times the planned 31,000, which would overfill an outline at 52%.
     - serious as raised
     - No change. The cell count is an estimate that synthesis settings alone move by half, so the limit is a ceiling at twice it. The lane count is set at the first synthesis, and the outline is fixed from the measured area at RTL freeze, which bounds the area.
     - first synthesis cell count by unit, in the run records
   * - The chain flag was set when a row tag arrived before the local count of that row was final. The row start reaches the west port about 60 cycles before any count is final, so the flag fired on every row, and the count carried no tag.
     - serious
     - The count carries its own tag on ``west_count_tag`` and ``east_count_tag``. The flag is set only when a west count arrives before the local count of its row is final, or with a tag that does not match.
     - bench run ``chain``: a modelled west neighbour in lockstep (no flag) and one row out of step (flag)
   * - SRAM clock pins up to 0.5 ns early cannot fit with every sink in 2.0 to 2.7 ns and 0.6 ns of register skew. With a register mean of 2.4 ns the SRAMs would sit at 1.9 ns.
     - serious
     - The SRAM clock pins are balanced with the registers. The read path keeps about 1.0 ns at the slow corner because the capture registers sit at the pins. SRAM hold (about 1.0 ns on A_DIN at the slow corner) needs delay cells.
     - own insertion-delay and skew script on the routed design, and the SRAM read path in the first routed timing report
   * - ``east_*`` with a 3.0 ns output delay may arrive 5.51 ns after the clock, while the neighbour's ``west_*`` input is checked only to 3.0 ns, so two passing copies can leave 2.5 ns unchecked.
     - minor
     - The constraints hold ``east_*`` to arrive within 3.0 ns of the clock (an output delay of 5.51 ns), which tightens the budget.
     - sign-off port budgets in the functional mode
   * - The stage table computed the correlator term in stage D, behind the center word, which moves the addresses to cycle 11 or 12.
     - minor
     - The correlator takes y_f and y_b from stage S and does not wait for the center pixel. One more stage in M or S is allowed while the twelve-cycle bound holds.
     - assertion of the twelve-cycle bound in the row sequencer, active in every bench run
   * - ``scan_out`` was on the north edge in the port table and on the south edge in the floorplan.
     - minor
     - ``scan_out`` is on the south edge.
     - floorplan check of pin sides in CI
