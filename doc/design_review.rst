Design review
=============

The design plan was reviewed before design work by reviewers who took no part in writing it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. The plan now carries each fix. The first ten cases come from that review. The next six come from a second reading of the plan after the first full sign-off. Each of those was first run as a directed test or timing check on the design as it then stood, and the last column gives that outcome before the run that covers the case.

The next twelve cases come from the closure of the design. A reading of the signed-off layout's documents, constraints, flow scripts, RTL and run records found the first four. Their fixes brought clock gating throughout and a two-flop copy of the core reset state in the AHB-Lite slave, and the plan with that changed clock structure was reviewed again by reviewers who took no part in it and were given only the requirements and the plan. Their eight findings follow.

The next five cases come from the review of the plan's section on release 2.0, the memory test and the spare cells, against the requirements, the whole plan and the SRAM macro's datasheet and Liberty. That review also recomputed the run length (12,288 operations), the spare cells (50 groups of about 227 µm², 2.1% of the cell area) and the derated read path, and found them right.

The next four cases come from the review of the plan's section on the 133 MHz grade, release 3.0, against the requirements, the whole plan, the grade's limits, the interface document of release 2.1, release 2.0's record of the read path and the SRAM macro's datasheet and Liberty, for failures against the budgets. That review also recomputed the stage after the capture registers, hold at the fast corner, the pixel, difference, cascade and AHB-Lite budgets, the crossing bound (release 2.1's +1.913 and +1.336 ns become about +0.90 and +0.33 ns at 7.50 ns), the reset windows of the interface document, the twelve-cycle correction, the memory test's path classes and run time, the macro's minimum pulse width, power and the grid, and found them right.

The five cases before the last nineteen come from the review of the plan's section on release 4.0, the compact outline, the next six from the review of its section on release 5.0, power recovery, and the next four from the review of its section on release 5.1, the clock window on sign-off's extraction. The next case was found by the row of eight copies of release 5.1, simulated as the chip abuts them. The next five come from the review of the plan's section on release 5.3, ECO 3, against the requirements, the whole plan, release 5.2's cascade RTL, interface document, testbench chain model and row simulation, ECO 2's plan and run records and the record of the row of eight, for failures at limits, errors and mode changes. That review traced the chain's rules cycle by cycle through a stop of the copies one at a time, an idle copy, a late neighbour across a swath boundary and the coincidence cycles, and ECO 2's derivation on the planned change. The next two are faults of release 5.3's RTL, mended in release 6.0. The last one is release 6.0's correction schedule, which a reading of the RTL against the plan's table found one cycle past the requirements (run record "Correction timing against the RTL").

The last column names the bench run, assertion, check or run record that covers the case. Bench runs are named by their ``+test`` plusarg, and a list separated by commas runs in one simulation.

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
     - timing check: about 0.27 ns of cross-copy skew was covered before (fast corner, run record "Whole sign-off of the final flow"). Sign-off hold at the fast corner on the west inputs, +0.036 ns beyond the 0.5 ns (run record "Whole sign-off after the review fixes")
   * - A fabric reset during a crossing access that cleared the held address and write data could let the core sample a mix of cleared and held bits, since the crossing paths may differ by up to 8.51 ns.
     - none in this design
     - The held index, direction and write data have no reset and are loaded only in the first data-phase cycle of an access, at least 32 ns after a fabric reset ends, while the core samples an old request at most 25.53 ns after the request line falls.
     - passed on the earlier design. Bench run ``resets`` (fabric reset at each cycle of a PITCH write crossing, PITCH then old or new). RTL simulation cannot show a partial sample, so the margin rests on the timing argument in the interface document and the 8.51 ns crossing bound
   * - The plan left open what happens to words that arrive while the block is disabled or before the first ``pix_sof``. If ``pix_ready`` stayed low until a ``pix_sof`` word, a receiver holding a word of an interrupted swath would hang.
     - settled in the specification
     - ``pix_ready`` is low while disabled and high once enabled, and words without ``pix_sof`` are then taken, dropped and flagged in STATUS.framing until the next ``pix_sof``.
     - passed on the earlier design. Bench run ``framing`` (enable cleared at row 200 with the receiver still offering, and a core reset at row 200)
   * - The fabric-side output of the core reset synchronizer, which falls asynchronously with ``rst_n``, fed the slave's next-state logic and its request register directly. With ``rst_n`` falling in the setup window of the ``hclk`` edge at which a waiting access finishes, the three state bits could sample different values and mix IDLE and ERROR_FIRST into ERROR_SECOND, an ERROR response of one cycle that leaves the master no cycle to cancel the next transfer.
     - serious
     - The slave's state, responses, hold-off and request register decide only from ``core_ready``, a two-flop copy of the core reset state, and the reset windows in the interface document are restated to match. The only direct use of the synchronizer's output left is the asynchronous set of ``request_blocked``, whose output goes only to the request synchronizer.
     - the testbench's AHB-Lite protocol checker (assertions on every run: ERROR of exactly two cycles, OKAY with ``ahb_hresp`` low, ``ahb_hreadyout`` high with no transfer pending), bench run ``resets,reset_sweep``. Zero-delay simulation cannot split a sample, so the split itself rests on the structural argument in the interface document, section Clocks and resets
   * - Clock gating throughout was required, but the 24 gates of the bank capture registers were the only ones. The coefficient table (1,024 flip-flops, written only while the block is disabled), the configuration and status registers, the row sequencer's parameter and address registers, the correlator, the cascade and every other register with a load enable were clocked every cycle through a hold multiplexer.
     - serious
     - Every register group that is loaded in few cycles is clocked through ``c2c_clock_gate`` with ``scan_en`` on its test enable, 102 gates over 3,484 of the 4,889 flip-flops. The plan lists each gated group with its enable and share, and each group left on the free clock with its reason.
     - the plan, section Clock gating, the run record "Clock gating", sign-off's slack and clocks checks
   * - The SRAM clock pins arrived at 2.089 ns, 0.089 ns above the 2.0 ns floor of the insertion window, while the latest sink was at 2.436 ns, 0.264 ns below its ceiling (run record "Whole sign-off after the review fixes"). Extraction differences between the block and the chip could take the SRAM clock pins under the floor.
     - minor
     - The ECO stage trims each clock's root chain at its port on the routed, extracted wires until the middle of the routed spread lies within 0.03 ns of 2.35 ns, the middle of the window. The own clock insertion check requires each end of the spread to keep 0.15 ns inside the window.
     - the ECO stage's root trim, the own clock insertion check (0.15 ns at each end), run record "Sign-off of the closure"
   * - Four mutants survived the testbench, among them an inverted clock pin on a capture clock gate, which moves the capture to the falling edge of the same cycle where zero-delay simulation cannot see it.
     - minor
     - The clock gate wrapper asserts that its gated clock rises and falls only with ``clk`` and is low whenever ``clk`` rises, which fails at the first gated edge of an inverted clock pin. A mutant that no test at the ports or assertion can tell from the design gets the argument that it is equivalent. The design and the mutant draw are unchanged.
     - the wrapper's assertions, active in every bench run, and the arguments in the run record "Sign-off of the closure"
   * - A write to PITCH waits for its acknowledge when ``rst_n`` pulses low for 0.5 ns. The core leaves reset at its second ``clk`` edge, 9.11 ns later, while the fabric side acts on the reset only at its next ``hclk`` edge, and the request, which may take up to 8.51 ns to cross, is still high when the core first samples it. The core then writes PITCH after its own reset, in an access that the fabric side has ended because of that reset. Any ``rst_n`` pulse shorter than 7.49 ns can do this.
     - serious
     - Fixed in the RTL before this review. ``request_blocked``, set asynchronously by the fabric view of the core reset, clears the request line to the core at once and holds it low until the slave has seen the reset and dropped its request. The plan now states this, and the interface document gives the outcome (the access ends with ERROR, and its write is done whole before the reset or not at all).
     - bench run ``resets,reset_sweep`` (``rst_n`` pulses of 1.3 to 51.7 ns swept across the acknowledge edge of a waiting access)
   * - The plan did not say that the fabric view of the core reset asserts asynchronously, and it listed a delayed core reset register. A plain two-flop copy would accept address phases for up to 32 ns into a core reset, and could miss a core reset of 9.11 ns, which no ``hclk`` edge need sample. The plan's crossing list did not cover this copy either.
     - minor as written
     - The plan states that ``core_active`` falls with ``rst_n`` and is low for at least one ``hclk`` period, that the slave decides only from its two-flop copy ``core_ready``, and that ``request_blocked`` is set asynchronously. The reset-state copy and the request block are listed as crossings with their reasons.
     - bench run ``resets,reset_sweep``, the AHB-Lite protocol checker
   * - A one-cycle ``ahb_hresetn``, asserted at an ``hclk`` edge while the core's acknowledge of an earlier access is high. The synchronized acknowledge reads high until 64 ns after that edge, or 80 ns with a late first stage, so a request raised for the master's first access after the reset could complete with the old response. The plan named a hold-off count but gave no length.
     - minor
     - The plan gives the hold-off of six ``hclk`` cycles after a fabric reset or after ``core_ready`` rises, and its worst case. The old acknowledge is low at the slave no later than 90.55 ns after the reset is asserted, and the request line can rise 96 ns after the release at the earliest, and then only while the synchronized acknowledge is low.
     - bench run ``resets`` (fabric resets cutting a core read at 32 offsets, each followed by an access in the first cycle after the reset, which must answer for its own register)
   * - A fabric reset during a core write strobe. If it cleared the held index, direction or write data, the enable of a coefficient-word, PITCH or GAIN gate would change asynchronously to ``clk``, which could lose the write or give a runt clock pulse.
     - minor, conditional
     - None needed in the RTL, where these registers already have no reset. The plan now states it next to the held response.
     - bench run ``resets`` (fabric resets cutting a PITCH write at every ``hclk`` cycle of its crossing), the 8.51 ns crossing bound in sign-off's timing
   * - A gate that the core reset opens clocks its registers at the release edge. They have no hold multiplexer, so a register whose release misses the removal time loads its D input (for GAIN, the held write data) in place of its reset value. The plan named recovery and removal checks only for ``ahb_hresetn``.
     - minor
     - Kept. In hardware the reset clears these registers whether the gate is open or not, but a simulator that starts with the core reset already low clears them only on a clock edge or a reset edge, and behind a closed gate it sees neither. The plan now states the reset term in the enables of those 62 gates and that removal is checked at each of their registers.
     - sign-off's recovery and removal checks of the core reset at the gated registers
   * - The plan called a clock gate a sink of the tree above it. Applied at a gate pin, the 2.0 to 2.7 ns window and the 0.6 ns skew cannot also hold at the registers behind it, which lie a gate and a leaf stage later, for 3,484 of the 4,889 flip-flops.
     - minor
     - The window and the skew apply at register and SRAM clock pins. Clock gates are stages of the tree, not sinks, and the registers behind them are balanced with the free ones.
     - the own clock insertion check (every register and SRAM clock pin, gated or free), sign-off's clocks check
   * - The read-path margin used 6.88 ns for the derated clock-to-output, where 6.6 ns × 1.05 = 6.93 ns, which leaves 1.23 ns, not 1.28 ns. The capture clock now also passes through a gate after it leaves the SRAM's branch, and the derate applies to that part too.
     - minor
     - The plan gives 6.93 ns and 1.23 ns, and takes the routed margin from sign-off's setup check.
     - sign-off's setup check at the slow corner
   * - The abutment hold figure (0.036 ns beyond the 0.5 ns at the fast corner) came from a sign-off before the gating, which moved 71% of the flip-flops behind gates and with them the mean clock arrival from which the port delays count.
     - minor
     - The plan takes the west inputs' setup and hold slack from the sign-off of the gated design with its routed tree.
     - sign-off hold at the fast corner on the west inputs, +0.12 ns beyond the 0.5 ns, run record "Sign-off of the closure"
   * - The last operation of a run is in cycle L and A_BIST_EN falls from L+1, so the cycle before the change carries an access, against the datasheet's rule. Read with the datasheet's edge sampling of A_BIST_EN, the entry also puts the first operation in the cycle right after the sampled change. A good macro can fail at its last address, and a bench assertion of the rule fires on every run.
     - serious
     - A_MEN and A_BIST_MEN stay low for two cycles before and two cycles after each change of A_BIST_EN, on entry and on exit (the design plan, section Memory test, Run timing). The A_BIST_EN path, which the Liberty leaves unchecked, is bounded to one period by ``set_max_delay`` with its reason.
     - the two-cycle assertion of the testbench's SRAM model on every macro in every cycle, in every bench run and so over every memory test run and every reset during one (``mbist``, ``mbist_faults``, ``mbist_rules``), where only the change of A_BIST_EN that a core reset makes at once is excused, since it may cut the word being accessed; the pin timing of each whole run checked against the plan's table at every macro; sign-off's timing of the bounded path
   * - The plan said a run draws about the functional SRAM power. A read frame makes 20 of its 32 macro accesses and a row keeps the macros busy in about 53% of the cycles, so a run draws about 1.9 times the functional SRAM power, all of it in the SRAM rows at the edges, and the claim that IR drop stays below the functional case's is false.
     - serious
     - The claim is removed. Power and static IR drop are signed off a second time with the activity of the bench run ``mbist``, held to the same 3% per rail, on the placed database and on the final one. The Metal5 straps over the SRAM rows are sized for every macro accessed in every cycle.
     - ``make mbist-power``, sign-off's power and IR checks with the activity of ``mbist`` on the final layout, and ``make power-mbist-placed``, the project's own check of the placed database, which sign-off's checks cannot read; both compared with the functional figures, run record "Memory test power case"
   * - Software clears CTRL.enable mid-swath, and center row c finishes while the writer is still storing rows c+64 and c+65, one slot-3 write every four cycles. A start taken then puts a functional write into the guard cycles about half the time, and words accepted during the run are dropped without a flag.
     - serious
     - A start is taken only with the datapath idle: CTRL.enable 0, the last output row finished, the write buffer empty and no write pending. ``pix_ready`` stays low from the accepted start until the guard cycles after the run.
     - bench run ``mbist_rules``: enable cleared mid-swath at full input rate and starts swept across the rise of MBIST.ready, ERROR before it and taken from it on
   * - The checkerboard inverted bit i of word a where i[0] xor a[0] is 1. With the column select in the low address bit and the row in the upper bits, the pattern never depends on the row, so vertically adjacent cells always hold equal data and coupling between rows is never tested with opposite values. About half of the cells that touch in a row hold equal data too.
     - minor
     - The checkerboard is derived from the datasheet's address and column scrambling, so that every cell holds the opposite of its neighbours in its row and in its column (the design plan, section Memory test, Backgrounds).
     - bench run ``mbist_faults``: a coupling fault between vertically adjacent cells, which only the checkerboard half of the run finds
   * - A start during a run met the stated condition (enable 0, no output row), and its outcome was not stated. Software could learn that a start would be taken only from an ERROR response.
     - minor
     - A start during a run gets ERROR. MBIST gains a read-only ready bit, set exactly when a start would be taken.
     - bench run ``mbist_rules``: a start during a run (ERROR, run and results unchanged) and a poll of MBIST.ready before each start
   * - The plan took 0.3 ns of useful skew on the read path as new margin, worth +0.28 ns. Release 2.0's tree already clocks the capture registers about 0.20 ns after the SRAM clock pins, and the whole tree lies within 0.04 ns of the 2.15 to 2.55 ns window, so a lead of 0.30 ns adds only +0.08 to +0.09 ns. The aim of +0.15 ns would need a lead of 0.36 ns and leave no room for spread or the root trim.
     - serious
     - The read path is budgeted lever by lever from release 2.0's routed arrivals (skew, capture registers at the pins, clock slew and A_DOUT load, a clock path shared by a macro and its capture registers), +0.15 to +0.19 ns in all and +0.06 to +0.08 ns from the skew alone (the design plan, section 133 MHz grade). The bar is zero slack at sign-off, the 0.15 ns end margins and the root trim stay, and no margin is given up. The trial also reports the paths into the SRAM pins, which an earlier SRAM clock costs.
     - the trial run record "Trial of release 2.1's RTL at 7.50 ns", with the read path step by step and each lever's measured worth, and the closure record "Closure of the read path at 7.50 ns" with each lever's measured worth; sign-off's setup check at the slow corner; the own insertion check ``scripts/clock_insertion.tcl``
   * - At 133.3 MHz two core periods (15.0 ns) and both crossing paths fit in one 16.0 ns ``hclk`` period, so a quiet access to a core register can end after four wait states. The interface document gave five or six, and the locked testbench checks only the upper bounds.
     - minor
     - The interface document gives 4 to 6 wait states at the grade, and the integration notes name it as the one behaviour at the ports that the grade changes.
     - ``make wait-states``, the simulation in ``sim/`` that runs in CI beside the locked testbench with ``clk`` at 7.50 ns, counts the wait states of quiet accesses and fails on fewer than 4 or more than 6, on five or six where two core periods and both crossings fit one ``hclk`` period and on four where they do not (four in all 287 of 4,160 accesses that had the timing, run record "Four wait states of the 133 MHz grade"); the interface document, section AHB-Lite slave
   * - The bound of one period on A_BIST_EN ignores clock latency. With an SRAM clock pin up to 0.40 ns ahead of the collar register, a path of 7.2 to 7.5 ns would pass and still reach the macro after its next edge, so the first BIST operation would fall in the cycle after the change.
     - minor
     - A_BIST_EN is bounded to 7.10 ns, one period less the 0.40 ns that the window allows between two sinks, and the constraint gives that reason. The 117.5 MHz constraints take 8.11 ns for the same reason.
     - sign-off's timing of the bounded path in ``func`` (``constraints/func_133.sdc``)
   * - Half the core period applied to every test port would move ``scan_in[8]`` and ``scan_out[8]``, which are timed against ``hclk``, from 4.25 to 3.75 ns and so loosen them, and the grade would not be as tight as 117.5 MHz in every bar.
     - minor
     - The ``hclk`` chain's ports keep 4.25 ns in the constraints. The grade's locked 3.75 ns is a floor that 4.25 ns meets.
     - sign-off's sdc check and port budgets in ``func``
   * - The spare grid kept 16 columns, 210.42 µm apart. Columns 7 and 8 then fall at 1588.23 and 1798.65 µm, both outside the gap between the halos (1597.36 to 1789.68 µm), and the spare stage adds notch groups only for a column inside the gap, so the port buffers at the top of the north notch (about 833 µm high) would be 287 µm from the nearest group against the 200 µm rule.
     - serious
     - 17 columns, 198.04 µm apart, put column 8 on the gap's centre with one more group in each notch: 53 groups, the band within 122 µm and the notches within 138 µm of a group.
     - the spare stage and the floorplan check's reach test, measured from each logic cell to the centre of its nearest group: 128.7 µm on the trial's placed design (run record "Trial of the compact outline at 224 rows") and 130.0 µm on the release layout (``make floorplan-routed``, run record "Release 4.0"), against the 200 µm rule
   * - The plan changed only the row count and the pin pitch, but the floorplan check holds the floorplan utilization within 1.5 points of 52% and the placed one under 60%, and the same netlist fills 62.9% of the new core at the floorplan and about 66.6% routed, so CI would fail on the first landing. The plan also gave no reason for leaving the specification's 52% start.
     - serious
     - The plan states that releases 1.0 to 3.0 keep the specification's outline and that the derivative's outline follows from the macro rows and the north pins, with 62.9% at the floorplan. The floorplan check takes 62.9% (within 1.5 points at the floorplan, under 70.9% placed) with that reason.
     - the floorplan check in CI on the placed design, seen to fail on release 3.0's placed database (``utilization at the floorplan 52.9% is within 1.5 points of 62.9%``, run record "Trial of the compact outline at 224 rows")
   * - The drop was scaled by the strap count alone (+10%). The chip's VSS feed rows are 180 µm apart, so the 846.72 µm die keeps four of them instead of five (VSS feed points 245 to 180), and the top VSS straps run 160 µm past their last feed against 56 µm.
     - minor
     - The plan states four VSS feed rows and a rise of about 30% to about 0.08%, far inside 3%, with the figure taken from the trial's drop run.
     - ``signoff/power_sources.toml`` regenerated from the compact grid (220 VDD and 180 VSS feed points); sign-off's ir check on the workload, ``make mbist-power`` and the own placed-database check (run records "Trial of the compact outline at 224 rows" and "Release 4.0")
   * - The routing estimate set about 1,900 raw tracks against 1,100 nets, but the global router sees Metal3 at half and Metal5 at 0.85 of their tracks (about 1,280), and the 768 capture nets end at each bank's own group select, so about 550 nets cross the gap's edges. The 58% against 49% did not describe what the router sees.
     - minor
     - Both sides are restated on the router's capacities, about 550 nets against about 1,280 tracks, 43% against 37% in release 3.0, as an estimate that the trial's global route replaces.
     - the trial's global route and congestion map at the gap's edges and over the macro channels (``make congestion-map``, run records "Trial of the compact outline at 224 rows" and "Closure of the compact outline")
   * - One pin pitch setting served the north and south rows, so 0.96 µm on the north would also have put the 48 south pins 0.96 µm apart, against the plan's 1.92 µm.
     - minor
     - The north and south rows have their own pitch settings.
     - the pin comparison with the derivative's released pin map (``make pin-compare``), which also holds names, edges, layers and order to release 3.0's map
   * - Each bank's group select follows the free-running slot counter, so the 384 select outputs step through four stale quarters of the held capture registers in every cycle, in the fill, the line gaps, idle and the memory test, and drive about 0.9 mm of wire each towards the lanes. Gating the tap registers and isolating the multiplier inputs both act after these wires, and the plan's claim that idle leaves only the clock tree above the gates was false.
     - serious
     - Each bank's select index follows the slot only while the lanes load (``lane_window_next``) and holds otherwise. Operand isolation of the multipliers is not built: once the taps are gated and the select holds, the multiplier inputs move only inside rows. The idle section names the select.
     - the breakdown before and after (the first-level muxes and the crossbars' mux trees 2.60 mW in release 4.0, 0.42 mW in release 5.0, run records "Power breakdown of release 4.0" and "Levers of release 5.0"); the lever's own step, 21.35 against 24.90 mW; ``make lockstep``; idle power before and after (``make power-idle``)
   * - The workload runs the block as the chain head with random values on all 19 west inputs, and the free-running west port registers pass them through the count adder to the east count register. With the west registers by the west edge and the east registers by the east edge, 14 to 18 noisy nets would cross about 3.0 mm in every cycle, about 0.4 to 0.5 mW added to the figure that the goal judges.
     - serious
     - The west port registers are gated while the block is the chain head, with the enable taken from the value being written to chain head, so that they load again from the edge at which chain head clears and the ports behave as in release 4.0.
     - ``make lockstep``, whose stimulus bench clears and sets chain head about 95 times a run under moving west inputs, and ``make lockstep-fault`` on a copy gated by chain head itself (run record "Lockstep comparison with release 4.0"); the cascade's power before and after (run record "Levers of release 5.0"); the floorplan check's distance of each cascade register to its pin (run record "Cascade port registers")
   * - The plan set the SRAMs' 9.6 mW aside as access energy. The macro's typical Liberty charges 68.9 pJ a read and 80.0 pJ a write, about 2.07 µJ of the 2.41 µJ that the macros draw over the workload. The rest, about 1.3 mW, comes from A_REN high in every idle cycle (0.354 pJ an edge) and from A_DIN toggles (0.165 pJ each, enabled or not) of write data that reaches all four banks.
     - serious
     - A_REN is driven from the read enable. Each bank's A_DIN is held unless that bank is written, by a copy of the write buffer's head for each bank, and the hold at the macro is repaired with delay cells. The breakdown showed that sign-off's power check weighs the macro's clock states as if its enables were independent, so the goal is also judged with the pins as driven (``make power-as-driven``, listed in ``tb/pending``).
     - the breakdown of the macros by pin before and after (10.49 and 8.64 mW as driven, run records "Power breakdown of release 4.0" and "Levers of release 5.0"); the testbench's memory test and workload runs, and ``make workload-kit-sram`` on the kit's SRAM model
   * - The plan answered an RTL change with the equivalence check, which proves the netlist equal to the new RTL and cannot see a change made in the RTL itself.
     - minor
     - A lockstep simulation of release 5.0's RTL against release 4.0's compares every output port at both edges of both clocks, on the workload and on runs with each reset alone in mid-traffic, CTRL.enable cleared mid-row, chain head changed and a memory test run.
     - ``make lockstep`` and ``make lockstep-fault`` in ``make signoff``'s own checks (run record "Lockstep comparison with release 4.0")
   * - The ECO stage aims every SRAM clock pin 0.33 ns before the latest register of the block. A new gated branch landing later than release 4.0's latest sink moves all eight macros later and takes the difference off the read path's +0.277 ns.
     - minor
     - Each macro is aimed at the latest of its own capture registers, and no earlier than the latest register less the window's room. The first layout of the gated RTL had left bank 1's south macro 0.11 ns ahead of its captures.
     - the path report's read path against release 4.0's +0.277 ns and the own clock insertion check (run records "Trial of release 5.0" and "Release 5.0")
   * - Idle power was to be measured by the project's own power script, which uses ideal clocks and read about 20% under sign-off on the workload, mostly in the clock tree, which is most of what idle leaves.
     - minor
     - Idle power is measured with sign-off's power check over idle windows of the testbench's workload and memory test runs.
     - ``make power-idle``, before and after (run records "Power breakdown of release 4.0" and "Release 5.0")
   * - The plan put the macros at 2.15 to 2.22 ns and their capture registers 0.33 ns later, which fills the 0.40 ns window exactly. With each sink held only to 20 ps of sign-off's reading and the root trim to 5 ps, a macro aimed at 2.150 ns on the flow's reading can read 2.130 ns on sign-off's, and a register aimed at 2.550 ns can read 2.570 ns. Layout d of release 5.0's trial landed its earliest sink at 2.147 ns.
     - serious
     - The flow aims at 2.175 to 2.525 ns on its own extraction, now within 15 ps of sign-off's at every sink, and the insertion check judges 2.15 to 2.55 ns on sign-off's slow SPEF.
     - the insertion check on sign-off's slow SPEF of the release layout (``make clock-insertion``); the table of every sink's arrival on both extractions (run records "Extraction correlation of release 5.1" and "Release 5.1")
   * - The 0.33 ns lead is each macro's distance from the block's latest sink, not from its own capture registers. On release 5.0's trial, without the derates, bank 2 south's macro was at 2.315 ns and its capture register at 2.501 ns, a lead of 0.186 ns. Aiming that macro 0.33 ns before its register would put it one tolerance from the floor and take 0.14 ns from its address and write-data setup.
     - serious
     - The macros keep release 5.0's positions, clock drivers and aims, and no sink is moved by hand. With the tree balanced on the vias' own resistance, the late branches of release 5.0 came back inside the aim, and the tree builder's skew bound of 0.12 ns keeps each macro's earliest capture register 0.17 to 0.24 ns after it.
     - the read path step by step against release 5.0's +0.157 ns and sign-off setup at the slow corner, the paths into the SRAM inputs included (run records "Clock window of release 5.1" and "Release 5.1")
   * - The fallback trimmed on sign-off's SPEF once, but the ECO stage routes again after each trim (0.040 ns of drift in release 5.0's run 3) and its second trim reads the flow's file. Sign-off's offset over the flow moved from 0.055 to 0.108 ns on the trial's tree to 0.084 to 0.163 ns on the release's, so a second trim on the flow's file would move the root about 0.12 ns later again.
     - serious
     - The offset was removed at its cause, the vias' resistance, so the flow's extraction is read after every routing and the fallback was not needed. The ECO stage trims the roots and the macros' branches again on each re-routed layout, up to four rounds, until both lie inside their tolerances.
     - the ECO stage's trim log (each round's gaps in its report) and the insertion check on the release layout (run records "Clock window of release 5.1" and "Release 5.1")
   * - The plan said hold cells would grow with earlier macros. Hold at A_DIN is the launch clock plus clock-to-output and path less A_CLK and the 0.37 ns hold time, so an earlier A_CLK adds hold room. The real hold risk is in paths launched from branches that are pulled in and into sinks that a later root trim delays.
     - minor
     - The plan names those paths as the hold risk, checked at the fast corner against release 5.0's +0.081 ns, and counts hold cells against release 5.0's 2,084.
     - sign-off hold at the fast corner and the hold cell count in the release record (run record "Release 5.1")
   * - A core reset of one copy in the row left the counts of the copies east of it out of step for good, and nothing in the documents said so. The integration notes said the chain through the copy stopped only until the copy was programmed again. With copy 3 reset in the middle of the output rows and enabled again before the next swath, none of the next swath's 13 rows reached the east end with the right count, and copies 4 to 7 set STATUS.chain in every row. With copy 3 reset in the last output row of a swath, copies 4 to 7 each kept one count whose tag matched the next swath's first row, and that row's count left the east end 251 too high with STATUS clear in every copy. STATUS.chain was set one row later.
     - serious
     - The copies follow the count chain's rules exactly. A kept count carries only its two-bit row tag, and the specified late neighbour, whose counts arrive a row after the local ones, looks the same to a copy as a stale count, so the RTL cannot drop stale counts on its own without breaking that rule. The interface document now states what the chain shows after one copy's core reset and asks software to re-arm the copies east of it, by setting and clearing CTRL.chain_head, between two swaths. The integration notes name the re-arm and keep the advice to reset all eight cores together. The silent miscount without the re-arm stays a known weakness.
     - ``sim/row reset``, the re-arm, 13 of 13 rows right, and ``sim/row reset_unarmed``, the chain's rules held cycle by cycle without the re-arm (``make row-sim`` at commit 1e8825f; run record "Row of eight"); from release 6.0, which drops at a swath's start, ``sim/row reset_no_rearm`` judges the same stimulus
   * - The plan first judged a west count against the newer kept count as well. That changes the next state of the east count register and of the oldest count, so no net of the patched adder equals one of release 5.2's, and ECO 2's derivation would copy the 12-bit adder and its output muxes, about 50 cells over most of the 53 spare groups, each of which has one MUX2 and one XOR2.
     - serious
     - The rule is dropped. While a reset copy is out it passes west counts without its own stripe, so the rule makes no east-end count right, and the drop at a swath's start restores step. The change is the drop alone, and the ECO's plan lists the changed next states and the spares by kind and group before the sign-off runs. The east count's data select and the candidate mux keep release 5.2's terms, so the adder is not touched.
     - the ECO's plan against the patch that the derivation gives, 26 changed points and 24 spares (run record "ECO 3 plan"); the frozen table and the ECO's goals in sign-off (run record "ECO 3 sign-off")
   * - The rule's select came from two tag compares behind the candidate mux and had to reach nine MUX2 selects in nine groups from one weakest-drive spare, then the adder and about 3.2 mm to the east count register at 7.50 ns. The only slack on record for that path was +1.221 ns from a trial on release 4.0's RTL.
     - serious
     - Removed with the rule. The drop reaches only the kept counter, the held flag, the hold and the judgement where they act, and release 5.2's slack on the paths it joins is read in the ECO's plan. The drop's own sources arrive late at the east edge, so each term is joined where it acts last (three earlier forms that joined the registers' outputs missed setup by 1.88 to 3.92 ns), and every ECO net is listed with its slack.
     - sign-off setup and hold on the ECO's layout, with every ECO net's setup slack at the slow corner and hold slack at the fast corner on sign-off's extraction (``make eco-net-slack``, run record "ECO 3 sign-off")
   * - The bench's late neighbour sent the last count of a swath at the end of the next local row, which is the next swath's first output row, about 128 rows late. A drop at a swath's start removes the kept count it belongs to, and when the old swath's last row has tag 0 that stale west count is summed into the new row 0. The patched bench would predict it and pass, the lockstep comparison with release 5.2 would fail on a correct design, and a drop wrongly taken from the input's swath start would pass every named check.
     - serious
     - The interface document states the limit that a swath's last west count reaches the west port register before the next swath's first output row. The bench's late neighbour sends each count one row time late, a part of run ``swath_drop`` puts a swath's last count one row late, and a mutant takes the drop from the input's swath start.
     - ``+test=chain,clamped,swath_drop``, the late neighbour's last count; the fault ``eco3_drop_from_input_swath_start`` in sign-off's faults check; ``sim/row swaths``, the second swath with no STATUS.chain (run records "Function checks of ECO 3" and "Row and lockstep of ECO 3")
   * - A copy enabled after a swath's input began idles through that swath. Keyed to its own first beat it never drops, stays armed, and judges the new swath's west counts at once against a stale kept count: with tag 0, row 0 is summed with it and no copy sets STATUS.chain. A flag on the drop would also set STATUS.chain in an in-step swath after software stops the copies one at a time.
     - serious
     - An armed copy that is not the chain head also drops when its west port register holds a row-sync with row start and swath start. A drop sets no flag, and the interface document says that a count lost to a reset or a stop is missing at the east end, not wrong.
     - ``+test=chain,clamped,swath_drop``, the armed copy that idles through a swath with a kept count of tag 0; the fault ``eco3_no_drop_on_west_row_sync``; ``sim/row late_enable`` on the RTL and the ECO's final netlist
   * - A drop can fall in the cycle of a west count's arrival, of a held count's sixteenth cycle, or of a local count becoming final. Without the hold term and the gates of the held count and its age, an arrival is judged against the count just dropped or keeps a stale age.
     - minor
     - The drop applies to the counts kept or held before its cycle, and an arrival or a final count in that cycle is handled after it: the arrival is held with its age cleared, the final count is kept as the only one.
     - ``+test=chain,clamped,swath_drop``, its three coincidence parts; the faults on the held, age, oldest and east gates; the newest gate's mutant survives, since the newest count is always written again before it is read (run record "Function checks of ECO 3")
   * - Release 5.3's drop at a copy's own first beat came from ``row_first_beat``, stage D's signal of the cycle before the beat reaches the difference ports, so it acted one cycle early. A west count held in that cycle was sent unchanged 16 cycles later with STATUS.chain set, a count matching the oldest kept count was held instead of summed, and a held count judged in that cycle was lost. The bench's model of the copy dropped in the same cycle, and no test put a count there.
     - serious
     - Release 6.0 registers the term into ``swath_first_beat`` and drops in the cycle in which ``diff_valid`` and ``diff_sof`` are high, and the bench's model does the same. The other uses of ``row_first_beat`` load registers whose outputs change in the first beat's cycle and stay.
     - ``+test=chain,clamped,swath_drop``, the part that times counts at F-1 and F; the mutant ``drop_at_stage_d`` in ``make drop-faults`` and in sign-off's faults; ``make lockstep-fault`` with ``drop_before_first_beat`` (run record "Function checks of release 6.0")
   * - The line into the core's request synchronizer was a gate of the request and ``request_blocked``, which both fall at the edge that releases the block after a short core reset. Where ``request_blocked`` reaches the gate first, the line pulses high, and with the request 0.2 ns late a ``clk`` edge in the pulse took a CTRL write whose access ended with ERROR at 10 of 426 phases. Zero-delay runs cannot show it, and the crossing entry's reason said that the gate could make no rising glitch.
     - serious
     - Release 6.0 drives the line from one flip-flop, ``request_line``, which takes the request's next state while the request is not blocked and which either reset clears at once. The crossing entries of every sign-off configuration and the interface document say what the design does.
     - ``make request-line`` at every ``clk`` phase with a late request register, ``make request-line-fault`` and sign-off's fault ``request_line_gate``; ``make sync-inputs`` and ``make sync-inputs-final`` on the netlists (run record "Function checks of release 6.0")
   * - The requirements ask the correction to set the next row's read addresses, crossbar and coefficients within twelve cycles of a row's last read. Release 6.0 loaded the bank rows and crossbar select in cycle 11, the forward copy's coefficients in cycle 12 and the back copy's in cycle 13, since both copies share one coefficient lookup and the phases were registered with the bank rows. The row sequencer's assertion checked only the bank rows, so no run caught the coefficient loads, and nothing at the ports shows them, since the back coefficients are first used three cycles after the next row's first read.
     - serious
     - Release 6.1 registers both phases with C and p' in the correction step's cycle, so the forward copy's coefficients are looked up and loaded with the bank rows and crossbar select in cycle 11 and the back copy's in cycle 12. The row sequencer's assertions now check the bank rows, the crossbar select and each copy's coefficient load of every row but a swath's first against the tail frames that span the twelve cycles after the last read.
     - the assertions ``rows_within_twelve``, ``forward_coefficients_within_twelve`` and ``back_coefficients_within_twelve`` in every bench run; ``make correction-fault`` and sign-off's fault ``back_coefficients_late``, release 6.0's schedule, which fails the back copy's assertion (run record "Correction schedule of release 6.1")
