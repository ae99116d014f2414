Design review
=============

The design plan was reviewed before design work by reviewers who took no part in writing it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. The plan now carries each fix. The last six cases come from a second reading of the plan after the first full sign-off. Each was first run as a directed test or timing check on the design as it then stood, and the fourth column gives that outcome. The last column names the bench run, assertion or flow run that covers the case. Bench runs are named by their ``+test`` plusarg.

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
   * - On a flat area whose pixels are randomly 100 or 101, at an exact whole-row pitch and phase 0, the forward pixel is p[n]. A gradient sign taken from p[n+1] - p[n] is then +1 only where p[n] is 100, so every term is 0 or -1, S is about -64 a row, and at GAIN 4 C walks to about half a row off.
     - serious
     - The gradient sign is taken from the forward copy's outer taps, p[n+2] - p[n-1], which carry at most 5/64 of the forward pixel's weight and none at phase 0.
     - failed on the earlier design. Reference model convergence study and model tests (noisy flat and noisy periodic images), bench run ``convergence`` (noisy flat image)
   * - A PITCH write meant for the next swath, made while row 100 of the current swath arrives, changed the current swath, because PITCH and GAIN were loaded at the set-up of its first center row, 128 rows after ``pix_sof``.
     - serious
     - PITCH and GAIN are captured when the ``pix_sof`` word is taken, with a second pair for a swath that waits behind the old swath's last rows, and loaded from there at the first center row.
     - failed on the earlier design. Bench run ``swath_switch`` (writes at several rows of a swath)
   * - Each copy releases its core reset through its own synchronizer, so abutted copies can run their four-cycle bank frames out of step. With the same input, a neighbour's row then ends up to three cycles after the head's, its west count arrives before its local count is final, and every row set the chain flag with no sum.
     - serious
     - A west count that finds no local count kept is held until one is, for at most 16 cycles, and the flag is set only for a wrong tag, a second held count or the time limit.
     - failed on the earlier design. Bench run ``chain`` (west counts 0 to 3 cycles early, a count held to the limit, two counts with no local count between them)
   * - An east output register drives the neighbour's west register through abutted pins, and both port minimums were 0. Hold across the abutment then depended on the two copies' clocks agreeing within the 50 ps uncertainty, and the chip can add no delay cells there.
     - serious
     - The west inputs have a minimum input delay of -0.5 ns, met by delay cells ahead of the west port registers, and the integration notes allow the neighbour's clock to arrive up to 0.5 ns earlier.
     - timing check: about 0.27 ns of cross-copy skew was covered before (fast corner, run 10). Sign-off hold at the fast corner on the west inputs, +0.036 ns beyond the 0.5 ns (run 12)
   * - A fabric reset during a crossing access that cleared the held address and write data could let the core sample a mix of cleared and held bits, since the crossing paths may differ by up to 8.51 ns.
     - none in this design
     - The held index, direction and write data have no reset and are loaded only in the first data-phase cycle of an access, at least 32 ns after a fabric reset ends, while the core samples an old request at most 25.53 ns after the request line falls.
     - passed on the earlier design. Bench run ``resets`` (fabric reset at each cycle of a PITCH write crossing, PITCH then old or new). RTL simulation cannot show a partial sample, so the margin rests on the timing argument in the interface document and the 8.51 ns crossing bound
   * - The plan left open what happens to words that arrive while the block is disabled or before the first ``pix_sof``. If ``pix_ready`` stayed low until a ``pix_sof`` word, a receiver holding a word of an interrupted swath would hang.
     - settled in the specification
     - ``pix_ready`` is low while disabled and high once enabled, and words without ``pix_sof`` are then taken, dropped and flagged in STATUS.framing until the next ``pix_sof``.
     - passed on the earlier design. Bench run ``framing`` (enable cleared at row 200 with the receiver still offering, and a core reset at row 200)
