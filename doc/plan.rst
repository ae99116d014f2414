Colusa-C2C design plan
======================

Colusa-C2C compares each pixel of a wafer image with the same pixel one cell pitch forward and one cell pitch back along the scan. A macro handles one 256-pixel stripe of a 2,048-pixel TDI swath. Rows arrive from the sensor receiver at the north edge and are kept in a 128-row line buffer. For each center row, four pixel lanes interpolate the image one programmed pitch forward and one pitch back, and the arbiter sends the smaller of the two differences to the defect detector at the south edge. A correlator trims the pitch from row to row. Eight copies abut east to west.

The block is hardened flat as the single level ``colusa_c2c`` in IHP SG13G2, with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. Its ports and registers are given in the Colusa-C2C interface document.

Function
--------

Rows are numbered from the start of the swath, and p[r] is row r's pixel in one column. Every column is processed alike and on its own.

Interpolation
~~~~~~~~~~~~~

The effective pitch p' is PITCH + C in 1/32 row, where C is the correction (section Correction). It lies between 96 and 1952 (3.0 to 61.0 rows). The forward copy of center row c lies at x = c + p'/32 and the back copy at x = c - p'/32. For a position x = n + φ/32 with integer n and φ in 0 to 31, the interpolated pixel is

   y(x) = sat((h[φ][0]·p[n-1] + h[φ][1]·p[n] + h[φ][2]·p[n+1] + h[φ][3]·p[n+2] + 32) >> 6)

where h is the coefficient table (signed, six fraction bits), the shift is arithmetic and sat limits to 0 to 255. This rounds half up. Writing p' = 32·I + F with 0 ≤ F < 32, the forward copy has n_f = c + I and φ_f = F. The back copy has n_b = c - I and φ_b = 0 when F = 0, and n_b = c - I - 1 and φ_b = 32 - F otherwise. The taps therefore span rows c - 62 to c + 63.

Arbiter
~~~~~~~

The differences are d_f = y_f - p[c] and d_b = y_b - p[c], 9 bits signed. The output is 0 when one difference is positive and the other negative. Otherwise it is the one of smaller magnitude, and d_f when the magnitudes are equal. A zero difference gives a zero output.

Correlator
~~~~~~~~~~

For each column the correlator forms g·(y_f - y_b), where g is the sign (-1, 0 or +1) of p[n_f + 2] - p[n_f - 1], taken from the forward copy's own outer taps 0 and 3. This equals g·(d_f - d_b), so a defect on the center pixel cancels while a pitch error moves both copies the same way and adds. The row sum S is the sum over the row's 256 columns, 18 bits signed (at most ±65,280).

The gradient is taken from the outer taps because they carry little of y_f's weight (none at phase 0, at most 5/64 elsewhere). A gradient from the inner taps shares its noise with y_f. On a flat area whose pixels are randomly 100 or 101, at phase 0, y_f = p[n_f], so every term of sign(p[n_f + 1] - p[n_f])·(y_f - y_b) is 0 or -1, S is about -64 a row, and at GAIN 4 C walks to about half a row off the true pitch.

Correction
~~~~~~~~~~

At the end of each center row, when CTRL.tracking is 1, the correction becomes C ← clamp(C - q, -32, +32), where q = sign(S)·(\|S\| >> GAIN) is S divided by 2^GAIN and rounded toward zero. When CTRL.tracking is 0, C keeps its value. The next center row of the same swath uses the new C.

The sign makes C converge. If p' exceeds the true pitch by e, a periodic image gives y_f ≈ p[c] + e·I'(c) and y_b ≈ p[c] - e·I'(c), so g·(y_f - y_b) ≈ 2e·\|I'\| > 0, S is positive and C falls. Rounding toward zero matters: a floored shift would raise C on every small negative sum while small positive sums leave it alone, so C would settle above the true pitch.

The reference model's convergence run (``python3 model/converge.py``) shows both. On a periodic image with a true pitch of 20.3 rows (649.6 in 1/32 row) and PITCH set 0.42 row above or below it, C reaches the true offset within one step after four output rows at GAIN 8 and one or two at GAIN 7, and stays there. With Gaussian pixel noise of 4 counts and GAIN 8, C stays within one step of the true offset in at least 99.6% of 2,000 rows, from either start error and at lock, while a floored shift at GAIN 10 drifts to a mean of +1.50 steps. Rounding toward zero leaves C still while \|S\| is under 2^GAIN, so GAIN sets a dead band. It should be near log2 of the row sum's change per 1/32 row, 174 on that image, so GAIN 7 or 8. A much smaller GAIN, such as release 1.0's reset value 4, lets row-sum noise on a featureless area walk C by several steps (between -9 and +4 over 2,000 rows of the 100 or 101 image). Releases 1.1 and 2.0 reset GAIN to 7, at which the same study holds C at 0 over those 2,000 rows and converges on the periodic image in one or two rows. At 7 a noisy featureless area at a phase between whole rows still pulls C toward a whole-row pitch (to between -14 and +2 over 2,000 rows of the image with noise 4 at PITCH 649).

The same run measures the gradient's noise bias on featureless areas. On the 100 or 101 image at PITCH 640 and GAIN 4, a sign from the inner taps drives C to +16, while the outer taps leave the mean row sum at -0.06 against -64. With Gaussian noise of 4 counts the outer-tap sign still leaves a mean row sum of up to ±27 at phases between whole rows, and none at phases 0 and 16, because the outer taps carry a little of y_f's weight. This pulls C slowly toward a whole-row pitch on long featureless stretches (about one step in 270 rows at GAIN 8 and PITCH 649).

PITCH and GAIN are captured when the swath's first word (the one with ``pix_sof``) is taken, and the set-up of the swath's first center row loads the captured values and clears C. A write to PITCH or GAIN during a swath therefore takes effect with the next swath, even while the first center row has not yet been set up. The row sum of the previous swath's last center row is not applied, although ROWSUM still shows it. GAIN applies as loaded for the whole swath.

Swath
~~~~~

The first center row of a swath is its row 64. Center row c is processed once row c + 63 is stored, and only if rows c - 64 to c + 63 all belong to its swath. The first center row is therefore set up once row 127 is stored, 128 rows after the swath's first word. A swath of N rows gives center rows 64 to N - 64. When a new swath starts, the old swath's remaining center rows are processed first, and the line buffer keeps the rows that they read. Clearing CTRL.enable lets the output row in progress finish, and the block then idles until a new swath starts with ``pix_sof``.

Line buffer
-----------

Bank b (0 to 3) is the pair of macros N_b and S_b. A bank word is 128 bits (16 pixels), with pixels 0 to 7 in N_b and 8 to 15 in S_b. Row r is kept in bank r mod 4 at bank row (r mod 128) div 4, and its 16-pixel group g at address 16 × bank row + g. The row count runs on across swaths, so a new swath never overwrites rows that the old one still reads.

The banks run on a fixed four-cycle frame, and every access has its own slot.

.. list-table::
   :header-rows: 1

   * - slot
     - access
     - banks
   * - 0
     - forward-tap read of group g
     - all four
   * - 1
     - back-tap read of group g
     - all four
   * - 2
     - center read of group g
     - the center row's bank
   * - 3
     - write of the next stored group
     - the bank of the row being written

The four taps of a copy are four consecutive rows and so lie in four different banks. The center row's bank is also the bank of the row being written (c + 64 ≡ c mod 4), so that bank uses all four slots and no access can move. A center row takes 16 frames of reads and then three frames with writes only, in which the correction is applied. A row therefore lasts 76 cycles at the full input rate.

Two input words are joined into one bank word, and both macros of the bank are written in the same slot. A write buffer of two bank words absorbs the phase between the input and slot 3. While center row c is processed, rows c - 62 to c + 63 are read. Row c + 64 is being written, and one more row (c + 65) lets the input run a row ahead. ``pix_ready`` falls before the writer would start row c + 66.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work
   * - A
     - bank address and enables, at the banks
     - slot schedule, addresses
   * - R
     - forward, back and center capture registers, 128 bits each, at the macro pins of every bank, clock-gated to their slot
     - SRAM read
   * - X
     - tap registers, 2 × 4 taps × 4 lanes pixels and 4 center pixels
     - group select, transport, crossbar
   * - M
     - product registers, 8 per lane
     - 8-bit unsigned pixel times signed 8-bit coefficient
   * - S
     - interpolated pixels, 2 per lane
     - sum of four products, add 32, shift right by 6, saturate
   * - D
     - differences
     - forward and back differences from the center pixel
   * - O
     - output registers, at the south pins
     - arbiter

The SRAM read data is registered at the macro pins, because its clock-to-output is 6.4 to 6.6 ns at the slow corner. Next to each bank a group select picks the four pixels of the current cycle, so 32 bits per capture register, not 128, travel to the lanes. At the lanes the crossbar rotates the four bank streams into taps 0 to 3 of each copy and selects the center bank's stream. The forward word is captured two cycles before the center word and the back word one cycle before, so the forward and back results are delayed by two and one cycles before stage D. The correlator takes y_f and y_b from stage S, with y_f delayed one cycle to meet y_b, and does not wait for the center pixel.

The design is built with four lanes (``LANES`` = 4). The requirements allow two to four. Three lanes would not divide the 16-pixel bank word, and two lanes would halve the throughput, so four were kept once trial synthesis came near the planned size.

Correction timing
-----------------

The next row's addresses depend on the row just read, so this loop cannot be pipelined away. The schedule is counted from the row's last read, the center read of group 15, which the row sequencer issues in slot 2 of frame 15 and the macros take at the end of cycle 0. Each event is registered at the end of its cycle, and the signal named with it is high in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - last read of the row taken by the macros (``A_MEN``)
   * - 4
     - last back-tap group selected into the tap registers
   * - 5, 6
     - products, interpolated pixels
   * - 7
     - correlator terms of the last beat summed
   * - 8
     - row sum S (``beat_last``)
   * - 9
     - q (``sum_final``)
   * - 10
     - new C and p', and the phases of both copies from p' (``step_valid``)
   * - 11
     - bank rows and crossbar select from the tap base rows (``rows_load``), forward coefficients (``coefficient_load_forward``)
   * - 12
     - back coefficients (``coefficient_load_back``)
   * - 13
     - first read of the next row issued (``read_forward``)
   * - 14
     - first read of the next row taken by the macros (``A_MEN``)

The bank rows, the crossbar select and the coefficients of both copies are all registered within twelve cycles of the last read, as the requirements ask. The two copies share one lookup of the coefficient table, so the forward copy's coefficients are looked up and loaded in cycle 11 and the back copy's in cycle 12; the phases are registered with C and p' in cycle 10 so that the first lookup needs no cycle of its own. The first read of the next row forms its bank address from the bank rows in cycle 13, and the crossbar select and coefficients are first used when that row's data reaches stages X and M, two and three cycles after its first read. The row sequencer's assertions fail when the bank rows, the crossbar select or either copy's coefficients of any row but a swath's first are loaded outside the twelve cycles after the last read, which the frame count spans with its tail frames 16 to 18. They are active in every simulation of the RTL.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``colusa_c2c``
     - top level
   * - ``c2c_pixel_input``
     - port registers, framing, two-word assembly, write buffer, ``pix_ready``
   * - ``c2c_row_sequencer``
     - frame and row timing, swath tracking, correction, tap rows, bank addresses, crossbar select, coefficient phase
   * - ``c2c_line_buffer``, ``c2c_bank``
     - four banks, slot rotation, capture registers, group select
   * - ``c2c_crossbar``
     - bank streams into taps and the center stream
   * - ``c2c_coef_table``
     - 32 × 4 coefficients, two lookups a row
   * - ``c2c_lane``, ``c2c_interpolator``
     - two interpolators, differences and arbiter for one lane
   * - ``c2c_correlator``
     - row sum and correction
   * - ``c2c_diff_output``
     - output registers, row framing, local nonzero count
   * - ``c2c_cascade``
     - row-sync retiming, count chain, chain flag
   * - ``c2c_control``, ``c2c_ahb_slave``, ``c2c_regfile``
     - AHB-Lite slave on ``hclk``, registers on ``clk``, and the handshake between them
   * - ``c2c_mbist``, ``c2c_mbist_collar``
     - memory test controller and the collar of each SRAM
   * - ``c2c_sram``, ``c2c_clock_gate``, ``c2c_sync``, ``c2c_level_sync``, ``c2c_reset_sync``
     - wrappers for the SRAM macro, the clock gate cell and the synchronizers

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode ``func``
     - scan shift mode ``shift``
     - domain
   * - ``clk``
     - 117.5 MHz (8.51 ns), setup uncertainty 250 ps
     - 25 MHz (40 ns)
     - pixels, line buffer, lanes, registers, cascade
   * - ``hclk``
     - 62.5 MHz (16.0 ns), setup uncertainty 480 ps
     - 25 MHz (40 ns)
     - AHB-Lite slave only, asynchronous to ``clk``

Release 3.0 is signed off with ``clk`` at 7.50 ns (section 133 MHz grade). Hold uncertainty is 50 ps on both clocks. Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% on-chip variation on cells and nets. In ``shift`` both clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are 1, and every port is timed to 10 ns of the 40 ns period.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``clk``, which ``test_mode`` bypasses so that scan test controls the reset directly. ``ahb_hresetn`` is used directly, because AHB-Lite deasserts it synchronously to ``hclk`` and a master may start a transfer in the first cycle after it. Its release is timed by recovery and removal checks within the AHB budget.

The fabric side sees the core reset through a second ``c2c_reset_sync`` on ``hclk``. Its output ``core_active`` falls asynchronously with ``rst_n`` and rises at the second ``hclk`` edge after ``rst_n`` rises. It is therefore low for at least one full ``hclk`` period however short the ``rst_n`` pulse. The slave's transfer state, responses, hold-off count and request register decide only from ``core_ready``, a two-flop copy of ``core_active`` without reset. No asynchronous edge reaches the three state bits, which could otherwise sample it differently and give an ERROR response of one cycle. ``core_active`` is used directly only as the asynchronous set of ``request_blocked`` and, with ``ahb_hresetn``, as the asynchronous clear of ``request_line``, the flip-flop that drives the request line to the core, so a core reset clears the line at once. ``request_blocked`` is released once the slave has seen the reset through ``core_ready`` and dropped its request. At each ``hclk`` edge ``request_line`` takes the request's next state while ``request_blocked`` is clear, so the line is low at the edge that releases the block, and the synchronizer's input changes only at an ``hclk`` edge or falls at a reset. A gate of the request and ``request_blocked`` in its place, as in release 5.3 and earlier, can pulse at that edge, since both fall there. A request raised just before the slave sees a short core reset never reaches a core that has already left it. The outcome of an access in each window of a reset is given in the Colusa-C2C interface document, section Clocks and resets.

After a fabric reset, and in every cycle in which ``core_ready`` is low, the hold-off count is loaded with 5. It counts down once a cycle, and the request line can rise only at the edge after it reaches 0. The line therefore stays low for six ``hclk`` cycles (96 ns) after ``ahb_hresetn`` is released or ``core_ready`` rises, and it is raised only while the synchronized acknowledge is low. The worst case is a fabric reset while the core holds the acknowledge of an access that it has taken. The reset clears the request line, and the core drops its acknowledge no later than 34.04 ns after the line falls (the 8.51 ns bound on the line and three ``clk`` edges). The fall reaches the slave's acknowledge synchronizer 8.51 ns later, and its second stage is low no later than 74.55 ns after the reset is asserted, or 90.55 ns if the first stage resolves a cycle late. Both are earlier than the 96 ns after the release at which the request line can rise.

The two clocks meet at the crossings below.

.. list-table::
   :header-rows: 1

   * - crossing
     - path
     - how it crosses
     - reason
   * - request
     - ``request_line`` of ``c2c_ahb_slave`` to ``c2c_regfile``
     - two-flop synchronizer without reset, and the core takes a request only in the first cycle in which it is seen high, never one that is still high when the core reset ends
     - four-phase handshake of a core register access
   * - acknowledge
     - ``c2c_regfile`` to ``c2c_ahb_slave``
     - two-flop synchronizer, cleared by ``ahb_hresetn``
     - four-phase handshake
   * - held request
     - index, direction and write data on ``hclk`` to the core registers and to the enables of the coefficient-word, PITCH and GAIN gates
     - held while the request is high, no reset
     - an access carries its register and data
   * - held response
     - read data and error bit on ``clk`` to ``ahb_hrdata`` and the transfer state
     - held while the acknowledge is high, no reset
     - an access returns its answer
   * - core reset state
     - ``rst_n`` through ``c2c_reset_sync`` on ``hclk`` (``core_active``), then a two-flop copy (``core_ready``)
     - asserted asynchronously, released on ``hclk``, then synchronized again
     - the slave must refuse core register accesses from the start of a core reset, see every core reset however short, and decide only from a synchronized level
   * - request block
     - ``core_active`` to the set of ``request_blocked``, and with ``ahb_hresetn`` to the clear of ``request_line``
     - asynchronous set and clear, released on ``hclk``
     - a core reset must clear the request line at once

The held registers have no reset on either side. A fabric reset can therefore change neither the index, direction and write data while the core samples them nor the gate enables decoded from them, and a core reset cannot change a response that the slave has still to read. The handshake and held paths, the gating checks of the clock gates whose enables are decoded from the held index, and the asynchronous inputs are bounded to one core period (8.51 ns, or 7.50 ns at the grade) by ``set_max_delay`` with ``set_false_path -hold``, never by clock groups.

These handshake arguments count core cycles against fixed times, so they also set the lowest ``clk`` of functional operation. The crossing bound is a fixed ``set_max_delay`` and does not grow when ``clk`` runs slower. The derivation uses the specification's 8.51 ns rather than the 7.50 ns to which releases 3.0 to 6.1 are built, because every release meets 8.51 ns and the handshake is the same in all of them, so one figure holds for every release. With a core period T, the conditions are these:

- After a fabric reset the fall of the request line crosses to the core, the core drops its acknowledge within three of its edges, the fall of the acknowledge crosses back, and the slave's synchronizer takes up to three ``hclk`` periods with a late first stage. Their sum, 2 × 8.51 + 3T + 48 ns, must be less than the 96 ns after which the request line can rise, which needs T < 10.327 ns.
- After a fabric reset the core samples an old request no later than 8.51 ns + 2T after the request line falls, which must come before the held registers can load again, at least 32 ns after the reset ends. This needs T ≤ 11.745 ns.
- The acknowledge of a quiet access reaches the slave's synchronizer less than 2 × 8.51 + 3T ns after the request rises. If that is within three ``hclk`` periods (48 ns), the access takes at most six wait states, which again needs T < 10.327 ns.

The lowest ``clk`` is therefore 96.9 MHz (10.32 ns). There the acknowledge's second stage is low no later than 95.98 ns after the fabric reset is asserted, an old request is sampled no later than 29.15 ns after the line falls, and the wait states of the interface document hold. The wait-state simulation at 10.32 ns with crossing delays up to 8.51 ns gave 5 or 6 wait states on every one of 4,160 quiet accesses, and at 10.6 ns it gave 7 and 8 (run record "Wait states at the lowest core clock").

Floorplan
---------

The outline is a 4:1 rectangle with its long edges north and south. The core area is the standard-cell area after scan insertion plus the 1.20 mm² of the eight SRAMs, divided by 0.52. With 0.514 mm² of cells after scan insertion (trial synthesis, 26,872 cells), this gives a core of 3.30 mm² and a die of 3689.28 by 922.32 µm, with a 10 µm margin round the core. The outline stays fixed from there. After the changes of the second review the cells after scan insertion take 0.520 mm², 52.1% of the same core. With the clock gating they take 0.490 mm², 51.2% (run record "Clock gating"). Release 2.0 keeps the outline. Its memory test and spare cells bring the routed standard cells to 0.624 mm², and the core to 55.3% with the macros (run record "Sign-off of release 2.0").

.. code-block:: text

    north pins in the central gap: pixels, AHB-Lite, clocks, resets, test inputs
   +---------------------------------------------------------------------------+
   |[  N0  R0  ][  N1  R0  ]   input, write buffer,   [  N2  R0  ][  N3  R0  ] |
   |   capture, group select   AHB, registers            capture, group select |
   |W  west port registers     crossbar, lanes,         east port registers   E|
   |   capture, group select   correlator               capture, group select  |
   |[  S0  MX  ][  S1  MX  ]   output registers       [  S2  MX  ][  S3  MX  ] |
   +---------------------------------------------------------------------------+
    south pins in the central gap: differences, scan outputs

The SRAMs (784.48 by 191.34 µm) lie in two rows along the north and south core edges, N_b upright (R0) and S_b mirrored (MX), so that every pin edge faces the central band. Bank b is the column pair N_b and S_b. Banks 0 and 1 lie west of the central gap and banks 2 and 3 east of it, with a 12 µm channel between the two macros of each half row, which placement blockages keep free of logic. The central gap between the macro rows is 507 µm wide. The capture registers and address drivers are placed along each macro's pin edge, and the group select of each bank in the band under its column. The crossbar and lanes gather in the middle of the band, between the pixel pins above and the difference pins below.

The macro orientation leaves each SRAM's Metal4 supply pins upright, so the horizontal Metal5 straps cross them. Macros, pins and keep-outs are placed by scripts that find them by name, not at fixed coordinates.

Spare cells for metal-only ECOs lie on a grid over the central band, so that every logic cell is within 200 µm of a group, measured from cell centre to group centre. A group is two inverters, two NAND2, two NOR2, an AND2, an OR2, a MUX2, an A21OI, an XOR2 and two scan flip-flops with reset (sg13g2_sdfrbpq_1), 13 cells. Their 32 inputs are tied low by four sg13g2_tielo cells, eight to a tie, which is the kit's fanout limit, and their outputs are open. The flip-flops' clock inputs are tied too, so the spares stay out of the clock tree. The groups are created after the first global placement and before the scan chains and the clock tree, named ``spare_*`` and marked dont_touch, so timing repair neither removes nor resizes them. They are kept out of the scan chains and out of the counts of gated flip-flops and chain lengths. A later metal-only ECO connects them and keeps the base layers.

The band between the macro halos is 504.96 µm high (208.68 to 713.64 µm) and the core 3669.12 µm wide. Grid points lie at the centres of the cells of a grid of three rows and 16 columns over the band, 168.32 µm and 229.32 µm apart, so no point of the band is more than half a cell's diagonal, 142.2 µm, from a group. Two rows would allow columns up to 310 µm apart and only 24 groups, too few for the ECOs planned, while three rows of 16 columns give 48 groups and keep 58 µm of the rule in hand. Columns 7 and 8 (at 1730.00 and 1959.32 µm) fall in the central gap, whose logic reaches up to 197 µm beyond the band, so each of them carries one more group at the middle of the gap's north part (812.31 µm) and one at the middle of its south part (110.01 µm). That makes 52 groups of 17 cells, 884 cells in all. The floorplan check requires at least the 48 groups of the band, each complete, and the largest distance from a logic cell to its nearest group, measured on the placed design, within 200 µm.

Pins are on Metal4 along the north and south edges and on Metal3 along the east and west edges. Each ``west_*`` pin lies at the same offset, on the same layer and with the same width as its ``east_*`` partner, so abutted copies connect without routing.

Power grid
----------

Metal1 rails follow the rows. Horizontal Metal5 straps (1.8 µm wide, 30.24 µm pitch) cover the whole core, SRAM rows included, and lie midway between rails so that they do not block the other supply's vias. Vertical TopMetal1 straps (3.6 µm wide, 75.6 µm pitch for the pair) are the block's supply pins. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip. Static IR drop is at most 3% of the supply on each rail, with the block fed only where the chip's TopMetal2 straps cross its TopMetal1 pins, at the pitch given in the integration notes.

The Metal5 straps over the SRAM rows are sized for the memory test, in which every macro is accessed in every cycle. The costliest access in the macro's Liberty is a write-through, 71.40 pJ at the slow corner, 91.42 pJ at the typical and 108.33 pJ at the fast, which are the datasheet's total power in µW/MHz. At 117.5 MHz a macro therefore draws at most 12.73 mW, or 9.64 mA from 1.32 V at the fast corner (7.77 mA at the slow and 8.95 mA at the typical corner), and the eight macros draw 77.1 mA. Leakage is 2.6 µW or less. Each macro is crossed by six VDD and seven VSS straps. Each strap is joined to the 68 Metal4 supply pins of its net by Via4 arrays of 12 to 24 cuts and fed by three TopVia1 cuts from each TopMetal1 strap of its net, ten VDD and eleven VSS over a macro.

.. list-table::
   :header-rows: 1

   * - path of one macro's VDD current
     - current at the fast corner
     - limit in the technology LEF
   * - a Metal5 strap, its sixth share along its whole length
     - 1.61 mA
     - 3.6 mA (2 mA/µm, 1.8 µm)
   * - a TopVia1 crossing, one of 60
     - 0.16 mA
     - 4.2 mA (three cuts of 1.4 mA)
   * - a Via4 crossing, one of 408
     - 0.024 mA
     - 4.8 mA (at least 12 cuts of 0.4 mA)

Every path is below its limit even if one strap took a whole strap's share through a single crossing, so the grid was not changed for the memory test.

Clock tree
----------

Each clock enters at the north centre. At the slow corner the insertion delay at every register and SRAM clock pin lies between 2.0 and 2.7 ns, and the skew over those pins is at most 0.6 ns, so that the chip can balance eight copies. Clock gates are stages of the tree, not sinks. The registers behind a gate are balanced with the free ones, so the gate's clock input is reached earlier by the delay of the gate and of the tree below it. Leaves drive at most eight sinks, the fanout limit of the kit's cells.

A tree across this die reaches its sinks after only 0.3 to 1.5 ns, so a designed delay chain below each clock pin (a buffer that drives the tree, then delay cells and buffers) makes up the rest. The clock-tree stage sizes the chain on placement estimates, which put the sinks 0.1 to 0.2 ns later than the routed extraction (the SRAM clock pins most), and therefore aims the middle of the sinks' spread at 2.45 ns. The ECO stage then trims the chain at its port on the routed, extracted wires until the middle of the routed spread lies within 0.03 ns of 2.35 ns, the middle of the window. The own insertion check measures every register and SRAM clock pin, gated or free, on the flow's extraction with the slow corner's wire capacitance (from release 5.0 on; before, at its nominal capacitance), and requires each end of the spread to keep 0.15 ns inside the window, because extraction at the chip can move the block's arrivals. The SRAM clock pins are balanced with the registers within the skew bound and arrive ahead of the registers' mean, which adds to the read path's margin.

Clock gating
------------

Every register group that is loaded in few cycles is clocked through a clock gate of its own, the kit's sg13g2_slgcp_1 behind ``c2c_clock_gate``. The gate holds the group between loads, so a gated group has no hold multiplexer, and its flip-flops see no clock edge while the gate is closed. ``scan_en`` drives the test enable of every gate, so shifting clocks every flip-flop. In the routed netlist of the run record "Sign-off of the closure", 102 gates drive 3,484 of the 4,892 flip-flops (71%). The memory test of release 2.0 adds 10 gates and 380 flip-flops, all of them gated. Release 5.0 adds 33 gates over 1,756 flip-flops, among them the registers that load in every cycle of a row but would otherwise run through the fill of the line buffer, the line gaps and idle, and the 512 flip-flops of the banks' write data, so that 145 gates drive 5,620 of the 5,794 flip-flops (section Release 5.0: power recovery).

The 72 gates whose registers the core reset clears are also opened while that reset is asserted. In hardware the reset clears these registers whether the gate is open or not. A simulator that starts with the core reset already low clears an asynchronously reset register only on a clock edge or a reset edge, and behind a closed gate it would see neither, so the reset term keeps the netlist simulations from starting with unknown registers. The gate is still open at the release edge, so a register behind it keeps its reset value there only if the release arrives at least the removal time after the clock edge. Sign-off's recovery and removal checks on the core reset cover that edge at every one of these registers. Registers without a reset keep their gate closed through a core reset, so a response or a write buffer word that is held across the reset does not change.

The enables of the coefficient words, PITCH and GAIN are decoded from the index and direction that the fabric side holds during an access. These registers have no reset, so a fabric reset cannot change an enable while the core uses it, and the crossing bound of section Clocks, resets and modes also covers their gating checks.

The shares below are the fraction of ``clk`` cycles in which the enable is high at the full input rate, where a center row takes 76 cycles.

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - flip-flops
     - gates
     - enable
     - share
   * - ``c2c_bank``
     - forward, back and center capture registers
     - 1,536
     - 24
     - read of the bank in the slot, one cycle later, or for the center registers a read of the memory test
     - 16 of 76 cycles forward and back, 16 of 76 center in the center row's bank
   * - ``c2c_bank``
     - bank rows of the next center row
     - 64
     - 4
     - ``rows_load``
     - 1 of 76
   * - ``c2c_bank``
     - address of each macro
     - 72
     - 8
     - an access of the bank
     - 12 of 76 for reads while a row runs, one write in 16 cycles at the full input rate
   * - ``c2c_crossbar``, ``c2c_interpolator``, ``c2c_lane``
     - taps, products, interpolated pixels, delays, differences, gradient signs
     - 1,024
     - 16
     - ``lane_window``: from the cycle after a row's reads start to the last beat's stage D load
     - 71 of 76 while rows run, none in the fill and idle
   * - ``c2c_coef_table``
     - 32 coefficient words
     - 1,024
     - 32
     - write of the word, only while CTRL.enable is 0
     - none while running
   * - ``c2c_interpolator``
     - coefficients of the row
     - 256
     - 8
     - ``coefficient_load``
     - 1 of 76
   * - ``c2c_crossbar``
     - tap and center selects
     - 24
     - 4
     - ``select_load``
     - 1 of 76
   * - ``c2c_row_sequencer``
     - frame count
     - 5
     - 1
     - slot 3 while a row runs
     - 19 of 76
   * - ``c2c_row_sequencer``
     - swath PITCH and GAIN; queued PITCH, GAIN and first row; end of the old swath
     - 46
     - 3
     - start of a swath, or the switch to a queued one
     - once a swath
   * - ``c2c_row_sequencer``
     - current row, its first-row flag and tag
     - 11
     - 1
     - ``start_row``
     - 1 of 76
   * - ``c2c_row_sequencer``
     - loaded pitch and gain; correction, effective pitch and phases
     - 43
     - 2
     - set-up of the first row; the set-up or a correction step
     - 1 of 76 each
   * - ``c2c_correlator``
     - ROWSUM; correction step
     - 26
     - 2
     - ``beat_last``; ``sum_final``
     - 1 of 76
   * - ``c2c_correlator``
     - beat total; running row sum
     - 29
     - 2
     - ``lane_window``; ``beat_valid`` or ``sum_final``
     - 71 and 65 of 76 while rows run
   * - ``c2c_diff_output``
     - NONZERO; ROWCOUNT
     - 25
     - 2
     - ``count_final``; first row of a swath or a finished row
     - 1 of 76
   * - ``c2c_diff_output``
     - ``diff_data``
     - 36
     - 1
     - ``beat_valid``
     - 64 of 76 while rows run
   * - ``c2c_cascade``
     - held west count and its age; oldest and newest kept counts; east count and tag
     - 54
     - 5
     - a west count held or judged, a local count kept or dropped, a count sent
     - at most 2 of 76 each
   * - ``c2c_cascade``
     - west port registers
     - 19
     - 1
     - the value being written to chain head is 0
     - every cycle unless the block is the chain head
   * - ``c2c_pixel_input``
     - write buffer, head and tail, north and south
     - 256
     - 4
     - a bank write or a word pushed into the half
     - at most 32 of 76 (head), 16 of 76 (tail)
   * - ``c2c_pixel_input``
     - pixel data register; write data of each bank
     - 64; 512
     - 1; 4
     - ``pix_valid`` and ``pix_ready``; a write of that bank
     - 32 of 76 at the full input rate; one write in 16 cycles for each bank
   * - ``c2c_pixel_input``
     - input row; write group; write row
     - 20
     - 3
     - last word of a row; a bank write; last write of a row (each also while disabled)
     - 1, 16 and 1 of 76
   * - ``c2c_regfile``
     - PITCH; GAIN; read response and error
     - 48
     - 3
     - a valid write of the register; a core register access
     - none while running
   * - ``c2c_ahb_slave`` (``hclk``)
     - address phase; request index and direction; write data
     - 46
     - 3
     - address phase of a core register access; its first data-phase cycle; the same for a write
     - none while running
   * - ``c2c_mbist``
     - run state, March counters, command, delayed element and address, fail flags, busy and done
     - 102
     - 1
     - accepted start, or busy
     - none while running, every cycle of a memory test run
   * - ``c2c_mbist``
     - first failure
     - 22
     - 1
     - accepted start, or the first failing read of a run
     - none while running, once a run
   * - ``c2c_mbist_collar``
     - BIST port registers, capture strobe, expected word, compare result
     - 256
     - 8
     - busy
     - none while running, every cycle of a memory test run

The other registers stay on the free clock.

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - reason
   * - ``c2c_bank``, ``c2c_row_sequencer``
     - bank enables, capture enables, slot, quarter select index, row start, loads, beat window and lane window
     - loaded every cycle, or two flip-flops with a hold multiplexer (``select_slot``)
   * - ``c2c_pixel_input``, ``c2c_diff_output``, ``c2c_cascade``
     - port flags (pixel valid, start and end, differences' flags, east row sync and count valid)
     - loaded every cycle
   * - ``c2c_diff_output``
     - running nonzero count
     - loaded on 64 or more of 76 cycles
   * - ``c2c_pixel_input``
     - word position, waiting flag, buffer count, write request, ``pix_ready``
     - loaded on 32 or more of 76 cycles
   * - ``c2c_row_sequencer``
     - next row, its flags, swath and old-swath state
     - recomputed every cycle
   * - ``c2c_regfile``, ``c2c_cascade``, ``c2c_diff_output``
     - CTRL, acknowledge, armed flag, kept count, held flag, count tag
     - three flip-flops or fewer, for which a gate (30.8 µm²) is larger than the hold logic it replaces
   * - ``c2c_regfile``
     - STATUS
     - its sticky flags take their set inputs every cycle
   * - ``c2c_ahb_slave``
     - transfer state, ``ahb_hrdata``, hold-off count, request, ``request_blocked``, ``request_line``
     - loaded every cycle (``ahb_hrdata`` is cleared between reads)
   * - ``c2c_sync``, ``c2c_level_sync``, ``c2c_reset_sync``
     - synchronizer stages
     - loaded every cycle

Test
----

Every flip-flop is a scan flip-flop. There are nine chains, eight on ``clk`` and one on ``hclk``, so no chain changes clock and no lockup latch is needed. The chains are stitched by location after the first global placement, balanced in length, and none ends on a synchronizer's first stage. Every clock gate has ``scan_en`` on its test enable (section Clock gating), and the registers behind the gates of a clock join that clock's chains. ``scan_en`` also holds the SRAMs disabled so that shifting leaves their contents alone. The SRAMs, clock gates and synchronizers are instantiated only through wrappers. The SRAM wrapper ties A_DLY high and the functional bit mask high, and drives the BIST port from the macro's collar (section Memory test). In releases 1.0 and 1.1 it tied the BIST inputs low.

Memory test
-----------

Release 2.0 adds an at-speed test of the eight SRAMs, started and read over AHB-Lite. It drives each macro's own BIST port, so the functional address, data and enable paths keep their logic. A_BIST_EN selects the BIST inputs inside the macro, A_BIST_CLK is tied to the net of the macro's A_CLK, and A_DLY stays high. Its registers and the rules for starting a run are given in the Colusa-C2C interface document, section Memory test.

.. list-table::
   :header-rows: 1

   * - module
     - place
     - function
   * - ``c2c_mbist``
     - central band, beside the register file
     - start, element sequence, address counter, per-macro fail flags and the first failure
   * - ``c2c_mbist_collar``, one per macro
     - at the macro's pin edge, beside the bank's capture registers
     - BIST port registers, expected data, compare, lowest failing bit

The controller sends all eight collars the same command in every cycle: the operation (none, read or write), the address, the background (solid or checkerboard), the data polarity and the mask step. Each collar registers the command once and drives the macro's BIST pins from those registers, so the long wires to the far macros get a whole cycle. The 64 data and mask bits are expanded from the few command bits by gates after the registers, so no 64-bit bus crosses the die. All eight macros run in lockstep, one operation a cycle.

Read data is compared after the bank's center capture register, never at A_DOUT, so the read path keeps its logic and load. During a run the clock gates of the center capture registers also open for each read of the test. One cycle after the capture the collar registers whether the word differs from the expected one and the lowest differing bit. The controller keeps a sticky fail flag for each macro and the first failure of the run.

A command is registered in the controller and again in the collar, so it reaches the macro pins two edges after the controller decides it. The collar keeps the expected word of a read as three bits (the two halves and the element 12 inversion) for the two cycles to the compare. The controller keeps the element and address of every command for five edges, until the compare result of that read reaches it, and loads the first failure from those copies. In element 12 the data pins carry the whole word, the inverse of C(a) for the first write and C(a) for the second, so a bit that ignores its mask takes the other value.

The start rule reads the idle state of the datapath from three places. The row sequencer's frame count must be back at idle, which it reaches after the three tail frames of the last row, four cycles after the row's last output beat. The write buffer must hold no word and the last bank write must have been sampled by its macro (``write_issued`` low). CTRL.enable must be 0, so no row can start and no write can be requested. Together these leave no functional access due in the cycle of the start, so A_MEN is low at edge 1. From edge 2 on, the banks also hold their functional enables low for as long as busy is high.

Backgrounds
~~~~~~~~~~~

The macro holds 256 rows of 128 bit cells. Its column multiplexer is 2, so address bit 0 selects the column within a pair and bits 8 to 1 the row. The two cells of data bit d sit side by side in columns 2d and 2d+1. The datasheet's scrambling mirrors the left half of the array (bits 0 to 31) against the right half (bits 32 to 63) and inverts the row address, so the cell of bit d of word a lies in row (not a[8:1]), column 2d+1-a[0] for d below 32 and column 2d+a[0] for the rest. In a row each cell therefore touches the same bit of the row's other word on one side and the next bit of the other word on the other side, except at the mirror line, where bits 31 and 32 of the even word touch. Cells that touch in a column hold the same bit of words two addresses apart.

The solid background B(a) is zero in every bit. The checkerboard background C(a) holds a[0] xor a[1] in bits 31 to 0 and its inverse in bits 63 to 32, so that every cell holds the opposite of each neighbour in its row and in its column. With a column multiplexer of 2, a pattern built only from the bit index and a[0] would give vertically adjacent cells equal values.

Sequence
~~~~~~~~

A run is March C- with the solid background, March C- with the checkerboard, and then a mask element. In the table "0" is the background word of the address and "1" its inverse. An element marked "any" runs upward. Within an element the operations of one address take consecutive cycles, and the elements follow one another without a gap.

.. list-table::
   :header-rows: 1

   * - element
     - background
     - order
     - operations at each address
   * - 0
     - solid
     - any
     - w0
   * - 1
     - solid
     - up
     - r0, w1
   * - 2
     - solid
     - up
     - r1, w0
   * - 3
     - solid
     - down
     - r0, w1
   * - 4
     - solid
     - down
     - r1, w0
   * - 5
     - solid
     - any
     - r0
   * - 6 to 11
     - checkerboard
     - as 0 to 5
     - as 0 to 5
   * - 12
     - checkerboard
     - up
     - write 1 through the even-bit mask, read, write 0 through the odd-bit mask, read

Every write of elements 0 to 11 enables all 64 bits of A_BIST_BM. In element 12 the first write puts the inverse of C(a) through a mask that enables bits 0, 2, 4 and so on to 62, and the second puts C(a) through a mask that enables the odd bits. Both reads expect C(a) with its even bits inverted. A bit whose mask does not hold therefore reads wrong: an odd bit after the first write, an even bit after the second.

Elements 0 to 11 take 10 operations at each of 512 addresses for each background, 10,240 in all, and element 12 takes 2,048, so a run makes 12,288 operations.

Run timing
~~~~~~~~~~

Edges of ``clk`` are counted from edge 0, at which the register file takes the start. A macro samples its inputs at each edge, and the times below are those at which the macros sample them.

.. list-table::
   :header-rows: 1

   * - edges
     - A_BIST_EN
     - A_BIST_MEN and A_MEN
   * - 1 to 3
     - 0
     - 0
   * - 4 and 5
     - 1
     - 0
   * - 6 to 12,293
     - 1
     - A_BIST_MEN 1 for the 12,288 operations, A_MEN 0
   * - 12,294 and 12,295
     - 1
     - 0
   * - 12,296 and 12,297
     - 0
     - 0

MBIST.busy rises at edge 0 and falls at edge 12,298, at which MBIST.done rises with the final result, so a run takes 12,298 cycles, 104.7 µs at 117.5 MHz and 92.2 µs at 133.3 MHz. Both enables are low in the two cycles before and the two cycles after each change of A_BIST_EN that a run makes. A core reset clears A_BIST_EN at once and may cut an access (section Clocking, reset and scan). The macro's datasheet allows no access in the cycle before and the cycle after A_BIST_EN changes, and its signal table gives A_BIST_EN as sampled at the clock edge, so the rule holds under either reading. The functional enables are held low from edge 1 until busy falls.

A read sampled at edge s is captured at edge s+1 and compared in the collar at edge s+2, and the controller has the outcome at edge s+3. The last read is sampled at edge 12,293, so the result is complete before done rises.

A_BIST_EN is driven from a collar register, and the macro's Liberty gives the pin no timing check. The guard cycles give the pin a whole cycle either side of its change, so its path is bounded by ``set_max_delay`` to one core period less the 0.40 ns by which the insertion window lets an SRAM clock pin lead the collar register, 8.11 ns at 117.5 MHz (section 133 MHz grade). The other BIST pins are timed by the macro's setup and hold checks against A_BIST_CLK, which the clock tree balances with A_CLK.

Faults
~~~~~~

The reference model (``model/c2c_mbist.py``) gives the expected value of every read of a run for each background and, for each fault class below injected into one macro, the expected MBIST_FAIL record. The testbench injects the same faults into its simulation model of the macro. Cell (a, d) is bit d of word a.

.. list-table::
   :header-rows: 1

   * - class
     - fault
   * - stuck-at 0, stuck-at 1
     - cell (a, d) always holds 0 (1), whatever is written
   * - transition up, transition down
     - cell (a, d) cannot change from 0 to 1 (1 to 0); writes of the other kind work
   * - address
     - address a2 reaches word a1: reads and writes of a2 go to word a1, and word a2 is never reached
   * - horizontal coupling
     - a write that changes cell (a xor 1, d), one of its two neighbours in the row, from 0 to 1 inverts cell (a, d)
   * - vertical coupling
     - cell (a, d) is pulled to the value of its neighbours in the column, cells (a-2, d) and (a+2, d), whenever both hold the opposite of its own value, judged after every write
   * - mask
     - bit d of every word ignores its mask: a write with the bit's mask at 0 writes it anyway

A pair of cells can be in any of its four states when March C- reads one of them, whatever the background, so every fault between two cells is found with the solid background alone. In a March element, though, the cells before the current address hold the new value and those after it the old one, so with the solid background a cell never has both neighbours in its column at the opposite value. Only the checkerboard leaves every cell in that state, so the vertical coupling fault is found only in the checkerboard half of the run. Only a transition-down fault depends on the cell's state at the start of the run: from 1 it is found in element 1, from 0 in element 3. A stuck-at-1 fault is found in element 1, and stuck-at-0 and transition-up faults in element 2.

Clocking, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The controller and collar registers are scan flip-flops in the existing nine chains. Their clocks are gated off while no run is in progress, and the gates open from the accepted start until busy falls. The collars' gates follow busy itself and so open one cycle after the controller's, when the first command reaches them. The per-macro fail flags and the first failure are held behind their gate until the next accepted start or a core reset. The core reset clears the controller and the collars, and A_BIST_EN and the BIST enables with them, so a run ends at once and its results read as not run. A fabric reset alone does not reach them.

``test_mode`` holds A_BIST_EN low and ``scan_en`` holds A_BIST_MEN low, so scan never runs a macro from its BIST port or writes it while shifting.

Power
~~~~~

During a run every macro is accessed in every cycle. In functional operation a read frame makes 20 of its 32 macro accesses, and over a 76-cycle row the macros are busy in about 53% of their cycles, so a run draws about 1.9 times the functional SRAM power, in the SRAM rows at the north and south edges, while the lanes are idle. Power and static IR drop are therefore also signed off with the activity of the testbench's memory test run, as a second case held to the same 3% per rail, on the placed database and on the final one. The Metal5 straps over the SRAM rows are sized for every macro accessed in every cycle (section Power grid).


ECO 2 (release 2.1)
-------------------

Release 2.1 adds STATUS bit 3, ``clamped``, a sticky flag set in the cycle in which a finished row's step is cut by the one-row limit of section Function (tracking on, the stepped value beyond -32 or +32, not the set-up of a swath's first center row), and makes ID read revision 4. It is a metal-only change of release 2.0's final routed layout: every cell keeps its place and master, fill included, and the new logic is made of the spare cells of section Floorplan. The RTL, bench and model changes were patches in ``eco/`` that make applied to a copy of release 2.0's sources, so that the commit of release 2.1 still builds release 2.0, and ``signoff/colusa_c2c_eco2.toml`` signs the ECO off with the same locked limits and a frozen table against release 2.0's final layout (run record "ECO 2 plan").

The gate-level patch is derived from the synthesis of the patched copy against release 2.0's, and each new gate is mapped onto a spare of its kind nearest to the signals it joins. The flag is a spare scan flip-flop, reset by the core reset like the other STATUS bits, clocked from the nearest leaf of ``clk``'s tree that no clock gate feeds and that has room under the fanout limit of 8, and stitched into scan chain 6 between two flip-flops of that leaf. The ECO uses 15 spares in 8 groups and routes 46 nets again, 44 whose pins change and two neighbours whose wires the router moved to reach the spares' pins; Metal1 to Metal5 and Via1 to Via4 change, TopVia1, TopMetal1, TopVia2, TopMetal2, the pins and the grid above Metal5 do not. Release 3.0 takes the change into the RTL (section 133 MHz grade).


Budgets and margins
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``pix_*``
     - 3.0 ns
     - 3.0 ns (``pix_ready``)
   * - ``diff_*``
     -
     - 3.4 ns
   * - ``west_*``, ``east_*``
     - 3.0 ns, and a minimum of -0.5 ns
     - 5.51 ns, so that the output arrives within 3.0 ns of the clock
   * - ``ahb_*``
     - 7.2 ns
     - 7.2 ns
   * - ``scan_*``, ``test_mode`` in ``func``
     - 4.25 ns
     - 4.25 ns
   * - every port in ``shift``
     - 10 ns
     - 10 ns

Delays count from the mean clock arrival at the registers, and every minimum is 0 except on the west inputs. The east outputs are held to arrive within 3.0 ns of the clock, a tightening of the 3.0 ns output budget, so that the east output of one copy and the west input of its abutted neighbour, which is checked to 3.0 ns, meet without an unchecked gap. Inputs are driven by sg13g2_buf_4, and outputs carry 50 fF, or 10 fF on the abutted cascade pins.

Hold across the abutment needs its own margin. An east output register drives the neighbour's west port register through abutted pins, so the chip can add no delay between them, and the two copies are clocked by different branches of the chip's clock tree. With both minimums at 0, hold holds only while the two copies' clocks agree within the 50 ps uncertainty. The west inputs are therefore given a minimum input delay of -0.5 ns, which the flow meets with delay cells ahead of the west port registers, so a copy's clock may arrive up to 0.5 ns after its west neighbour's. The gating moved the mean clock arrival from which these delays count, so the margins are taken from the sign-off of the gated design with its routed tree. In the run record "Sign-off of the closure" the west inputs keep +2.43 ns of setup slack at the slow corner, which covers a neighbour whose clock is late by up to that much, and +0.12 ns of hold slack at the fast corner beyond the 0.5 ns.

The SRAM read path sets the tightest margin. The macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, or 6.93 ns with the 5% derate. With the capture register's setup (about 0.1 ns) and the 0.25 ns uncertainty, 8.51 - 6.93 - 0.1 - 0.25 = 1.23 ns of the period is left for the wire from the macro pin to a capture register placed beside it. The capture clock leaves the SRAM's branch before its gate, so the derate also applies to the gate and the tree below it and takes back part of the SRAM clock pins' lead. The routed margin is therefore taken from sign-off's setup check at the slow corner, not from this estimate. SRAM hold at the slow corner is about 1.0 ns on A_DIN and 0.85 ns on A_ADDR, so the short paths from the bank registers need delay cells.

At full input rate a word arrives every two cycles and a row every 76 cycles (64 cycles of words and the receiver's twelve-cycle line gap). The processing side reads a center row in 16 four-cycle frames and applies the correction in three more, also 76 cycles, so the block keeps pace with four lanes.

133 MHz grade
-------------

Release 3.0 is a faster grade of the block. It has release 2.1's function, with ECO 2 taken into the RTL, the reference model and the testbench, and it is signed off with ``clk`` at 133.3 MHz (7.50 ns) at the slow corner, in release 2.x's outline, pin map, layers, grid and clock window. Every bar of the grade is equal to or tighter than the specification's, so a chip that runs the block at 117.5 MHz can take it unchanged. A row still takes 76 cycles, which gives 1.754 million rows or 449 million pixels a second, against 396 million at 117.5 MHz. ID stays 0xC2C00404, since software sees release 2.1's block, and the grade is stated in the hand-off documents.

The testbench is release 2.1's, with its run ``clamped``, and it is locked, so the grade is judged by the same bench and no port behaviour may change for speed. The pipeline inside the block may change where a timing report gives the reason, as long as every port keeps release 2.1's cycle behaviour. The grade is signed off with ``signoff/colusa_c2c_133.toml`` and the constraints ``constraints/func_133.sdc`` and ``constraints/shift_133.sdc``. ``signoff/colusa_c2c.toml`` keeps the specification's limits for the same layout.

Clocking
~~~~~~~~

``clk`` runs at 7.50 ns in ``func``, with the same 250 ps setup and 50 ps hold uncertainty. ``hclk`` stays at 16.0 ns, and both clocks stay at 25 MHz in ``shift``. The insertion window of 2.0 to 2.7 ns and the 0.6 ns skew bound are unchanged, the own insertion check still keeps 0.15 ns inside each end (every sink within 2.15 to 2.55 ns), and the ECO stage still trims each root to put the middle of the routed spread at 2.35 ns.

.. list-table::
   :header-rows: 1

   * - item
     - 117.5 MHz
     - 133 MHz grade
   * - ``clk`` period in ``func``
     - 8.51 ns
     - 7.50 ns
   * - setup and hold uncertainty
     - 250 ps, 50 ps
     - the same
   * - bound on crossings and asynchronous inputs
     - 8.51 ns
     - 7.50 ns
   * - A_BIST_EN at the SRAMs
     - 8.11 ns
     - 7.10 ns
   * - ``pix_*``, ``diff_*``, cascade and ``ahb_*`` budgets
     - 3.0, 3.4, 3.0, 7.2 ns
     - the same
   * - ``east_*`` output delay, for an arrival within 3.0 ns
     - 5.51 ns
     - 4.50 ns
   * - ``scan_*`` and ``test_mode`` in ``func``
     - 4.25 ns
     - 3.75 ns, and 4.25 ns on ``scan_in[8]`` and ``scan_out[8]``
   * - every port in ``shift``
     - 10 ns
     - the same

The test ports of the ``clk`` chains take half the core period. Those of the ``hclk`` chain, ``scan_in[8]`` and ``scan_out[8]``, are timed against the 16.0 ns ``hclk`` and keep 4.25 ns, because half the core period would loosen them. The grade's locked limits give 3.75 ns for every test port, and 4.25 ns meets that floor.

The reset windows of the interface document hold at 7.50 ns. After a fabric reset the core drops its acknowledge no later than 30.0 ns after the request line falls, and the slave's synchronized acknowledge is low no later than 69.5 ns after the reset is asserted, or 85.5 ns with a late first stage, both before the 96 ns at which the request line can rise again. The core samples an old request no later than 22.5 ns after the request line falls, before the held registers can load again at least 32 ns after the fabric reset ends. The correction keeps the schedule of section Correction timing, which is counted in cycles.

Read path
~~~~~~~~~

The read path decides whether the grade can close. The worst read path of release 2.0's sign-off, at the slow corner, is taken step by step to the 7.50 ns period (run record "Sign-off of release 2.0").

.. list-table::
   :header-rows: 1

   * - step
     - release 2.0 at 8.51 ns
     - at 7.50 ns, as built
   * - launch clock at A_CLK, late
     - 2.495 ns
     - 2.495 ns
   * - clock to A_DOUT
     - 6.782 ns
     - 6.782 ns
   * - A_DOUT to D
     - 0.232 ns
     - 0.232 ns
   * - capture clock at CLK, early, with the reconvergence credit
     - 2.600 ns
     - 2.600 ns
   * - setup and uncertainty
     - 0.609 ns
     - 0.609 ns
   * - slack
     - +0.992 ns
     - -0.018 ns

The macro's clock-to-output is 90% of the period and cannot be changed, so the grade must be closed by the clock and the placement around it. Release 2.0's tree already clocks the capture registers about 0.20 ns after the SRAM clock pins, with the SRAM pins at the early end of the window, so each lever below is counted from those routed arrivals. The estimates are at the slow corner, and the trial measures each.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - measured
   * - as built, at 7.50 ns
     - -0.018 ns
     - +0.188 ns on the trial's layout, which already differs from release 2.0's (run record "Trial of release 2.1's RTL at 7.50 ns")
   * - capture registers at their A_DOUT pins, as in release 1.0 (0.205 ns of wire and 0.332 ns of setup at D)
     - +0.054 ns
     - in place on the trial's layout (A_DOUT to D 0.002 ns, no buffer)
   * - capture registers clocked about 0.30 ns after the SRAM clock pins instead of 0.20 ns, every sink within 2.15 to 2.55 ns
     - +0.08 to +0.10 ns
     - +0.046 ns (macro 0.057 ns earlier, capture 0.011 ns earlier)
   * - sharper slew at A_CLK and less load on A_DOUT, from the macro's delay table
     - +0.02 to +0.04 ns
     - +0.028 ns (A_CLK slew 0.089 to 0.041 ns)
   * - a longer clock path shared by each macro and its own capture registers
     - about +0.01 ns for each 0.1 ns shared
     - +0.030 ns for 0.32 ns more shared
   * - sum, every lever taken in full
     - +0.15 to +0.19 ns
     - +0.291 ns, +0.103 ns over the trial
   * - sum, the skew alone
     - +0.06 to +0.08 ns
     - +0.046 ns

The bar is zero slack at sign-off with the locked uncertainty and derates, and the routed margin is taken from sign-off's setup check. The 0.15 ns end margins of the insertion window and the root trim stay. An earlier SRAM clock costs the bank registers' address, enable and write-data paths into the macros, so the trial reports those paths as well. If the levers fall short, the grade is listed as a miss with its best figure and cause, and no margin is given up to reach it.

The capture registers feed the crossbar, the lane select and the 32 multipliers. That stage loses 1.01 ns of period and the capture registers' extra 0.1 ns of clock delay, so it needs about 1.15 ns of slack at 8.51 ns with release 2.0's clocks (measured at 7.50 ns: +2.057 ns into the crossbar taps and +1.924 ns into the multipliers on the trial's layout, so no stage was added). If it has less, the lanes gain a register after the group select. The stage table allows one more stage while the twelve-cycle assertion holds and each output row still starts within its 40 cycles, and the locked testbench judges the port timing. No logic is put between A_DOUT and the capture registers.

Other paths
~~~~~~~~~~~

Every path class with less than 1.01 ns of slack at 8.51 ns misses at 7.50 ns before any change. The trial places release 2.1's RTL at 7.50 ns with the release flow and reports the worst slack of each class at the slow corner: the read path, capture to multiplier, the interpolator's sum, rounding and saturation, the arbiter and difference output, the correlator's row sum, the correction step into the next row's addresses, crossbar selects and coefficients, the crossing bound, the port paths and the memory test's classes (run record "Trial of release 2.1's RTL at 7.50 ns": every class met at 7.50 ns, the read path worst at +0.182 ns, every other class at +0.98 ns or more). Each class is fixed at its cause, first by placement and clock, then by sizing, and last by retiming the RTL with the report as the reason.

A_BIST_EN is bounded by ``set_max_delay`` without clock latency. The window lets an SRAM clock pin arrive up to 0.40 ns before the collar register that drives its A_BIST_EN, so a path that met a bound of one whole period could reach the macro after its next edge and put the first BIST operation in the cycle after the change, which the datasheet forbids. The bound is therefore one period less 0.40 ns, 7.10 ns at the grade and 8.11 ns at 117.5 MHz, and the constraint gives that reason.

Useful skew on the capture registers moves their hold checks. The scan path into them and the collar's compare registers after them are checked at the fast corner, and hold is repaired with delay cells as before.

Wait states
~~~~~~~~~~~

At 133.3 MHz two core periods (15.0 ns) and both crossing paths can fit in one ``hclk`` period, so a quiet access to a core register can take four wait states instead of five. The upper bounds stay: 6 for a quiet access, 9 back to back and 10 for the first access after a reset. The interface document gives 4 to 6 at the grade, and the integration notes name this as the one behaviour at the ports that the grade changes. ``make wait-states`` simulates quiet accesses with ``clk`` at 7.50 ns beside the locked testbench and fails on fewer than 4 or more than 6. It also fails on five or six in an access in which two core periods and both crossings fit one ``hclk`` period, and on four in any other, so four at 8.51 ns fail.

Power and memory test
~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 2.0's typical figures give about 35 mW on the workload and about 98 mW while the memory test runs, 73 mW of it in the SRAMs. One macro's share of a Metal5 strap in the memory test grows to about 1.83 mA at the fast corner, against the 3.6 mA limit (section Power grid), and the static drop stays far inside 3% per rail. Both power cases are signed off again. A memory test run still takes 12,298 cycles, 92.2 µs.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - read path at 90% of the period inside the macro
     - useful skew within the insertion window, and capture registers at the pins
   * - capture to multiplier after the useful skew
     - trial report by class, then one more lane stage after the group select
   * - twelve-cycle correction at 7.50 ns
     - the same stages and bench assertion, and a retimed stage if the report asks for one
   * - hold at the fast corner with a deliberate clock spread
     - delay cells on the short paths into the late capture registers
   * - insertion window with a deliberate clock spread
     - the own insertion check on every clock tree, 0.15 ns inside each end

Release 4.0: the compact outline
--------------------------------

Release 4.0 is a derivative of release 3.0 for area. It keeps the grade's RTL (freeze 5379c68), function, testbench, clocks, modes, ports, port budgets and limits, and is signed off with ``signoff/colusa_c2c_compact.toml``, the grade's limits with a die-area goal of at most 2,867,740 µm². A chip arrays eight copies end to end, so the array is 27.10 mm long instead of 29.51 mm. The outline and every pin offset change, so release 4.0 does not replace release 3.0 in place; release 3.0 builds from its own commit. The grade's and the specification's configurations stay in ``signoff/`` and read the same layout.

Outline
~~~~~~~

The specification's outline started at 52% utilization and was fixed at its RTL freeze, and releases 1.0 to 3.0 keep it. The derivative's outline is set instead by the macro rows and the north pins, and its utilization follows from them.

The width is set by the north edge. The four macros of a row take 4 × 784.48 = 3137.92 µm, the two channels between the macros of each half row 2 × 12 µm and the core margins 2 × 10.08 µm. The macros block Metal1 to Metal4, and Metal5 runs east to west and carries the grid, so no signal pin may lie over a macro: the 177 north pins (pixels, AHB-Lite, clocks, resets and test inputs) all lie in the central gap between the two halves of the north row. At 0.96 µm, every second Metal4 track, they take 169.92 µm. The height is a quarter of the width and a whole number of 3.78 µm rows, and the width a whole number of 0.48 µm sites, so the row count is even.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - rows (core rows and three margin rows at each edge)
     - 244
     - 224 (218 core rows)
   * - die
     - 3689.28 × 922.32 µm, 3,402,697 µm²
     - 3386.88 × 846.72 µm, 2,867,739 µm² (-15.7%)
   * - core (7014 sites by 218 rows in release 4.0)
     - 3669.12 × 899.64 µm
     - 3366.72 × 824.04 µm
   * - central gap between the halves of a macro row, macros on whole sites
     - 506.72 µm
     - 204.32 µm (1591.36 to 1795.68 µm), 192.32 µm between halos
   * - north pins, 177
     - 1.92 µm apart
     - 0.96 µm apart, 1620.48 to 1789.44 µm
   * - south pins, 48
     - 1.92 µm apart
     - 1.92 µm apart, 1648.32 to 1738.56 µm
   * - band between the macro halos
     - 504.96 µm high
     - 429.36 µm high (208.68 to 638.04 µm)
   * - utilization with the macros at the floorplan (545,372 µm² of cells)
     - 52.9%
     - 62.9%
   * - array of eight copies
     - 29.51 mm
     - 27.10 mm

222 rows would leave 162.08 µm between the halos, where the 177 pins fit only on two layers, and 223 rows give no whole number of sites. The macro channels and halos stay at 12 µm and 6 µm. The floorplan check holds the floorplan utilization within 1.5 points of 62.9% and the placed one under 70.9%, with this reason; it fails on the wide outline's 52.9% (run record "Trial of the compact outline at 224 rows").

The north and south rows have their own pitch settings (0.96 and 1.92 µm), and the pin script puts a row's first pin on a Metal4 track inside the halos. The pin order, edges and layers are release 3.0's, the ``west_*`` and ``east_*`` pins keep their 8.4 µm pitch at equal offsets, centred on the band (347.76 to 498.96 µm), and the derivative's pin map (``doc/colusa_c2c_compact_pins.csv``) is a new released map. The pin comparison holds the build's LEF and pin map to it and the names, directions, edges, layers and order to the map of releases 1.0 to 3.0.

Floorplan and routing
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

            177 north pins in the 192 µm gap, 0.96 µm apart
   +--------------------------------------------------------------------+
   |[   N0  R0   ][   N1  R0   ] input  [   N2  R0   ][   N3  R0   ]    |
   |  capture strip (80 µm)     AHB,      capture strip (80 µm)         |
   |W west port registers, input stage, registers, crossbar, lanes,    E|
   |  correlator, row sequencer, group selects     east port registers  |
   |  capture strip (80 µm)     output    capture strip (80 µm)         |
   |[   S0  MX   ][   S1  MX   ] regs   [   S2  MX   ][   S3  MX   ]    |
   +--------------------------------------------------------------------+
            48 south pins, 1.92 µm apart: differences, scan outputs

The topology is release 3.0's: N_b upright and S_b mirrored along the north and south core edges, banks 0 and 1 west of the gap and 2 and 3 east of it, the crossbar and lanes in the middle of the band, the pixel pins above and the difference pins below. The north notch shrinks from 507 to 193 µm, so the input stage, the AHB-Lite slave and the register file spread into the band below it, and the south notch holds the output registers.

The band loses 15% of its horizontal tracks. Metal3 and Metal5 give about 1,020 tracks each across 429 µm, and the Metal5 straps take about 12% of Metal5; with the layer adjustments (Metal3 0.5, Metal5 0.15) the router sees about 1,280. About 550 nets cross the gap's edges, 43% of those tracks against 37% in release 3.0, an estimate that the trial's global route replaced: the router's own map, which counts the held-back shares as used, read 78.6% and 92.2% across the band at the gap's west and east edges, against 72.9% and 86.0% on release 3.0's layout, with no gcell over the layers' capacity (run record "Trial of the compact outline at 224 rows").

In the smaller band the placer drew the read-data capture registers towards the crossbar, up to 454 µm from their pins, and repair then drove the A_DOUT pins through inverter pairs. Each macro's 192 capture registers are therefore placed in a region 80 µm deep along its pin edge, beyond the halo, which other cells may share. A 40 µm region packed them so tightly along the edge that their outputs crowded the band over bank 2, and a 120 µm one gave no gain. The placer also reads the router's layer adjustments, so that it makes room where the router will be short. Each tied input gets its own tie cell: merged, the unused resets of far-apart registers had become one buffered net across the band. The congestion map and its figures come from ``make congestion-map`` (run record "Closure of the compact outline").

Clock tree, grid and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock still enters at the north centre, and the tree spans 8% less width. The read path keeps release 3.0's scheme: each macro's clock pins hang on its capture gates' leaf, aimed 0.30 ns before the latest sink on placement estimates and trimmed on the routed wires to 0.33 ns before the latest register, with every sink inside 2.15 to 2.55 ns. Hold at the fast corner is repaired with delay cells alone, and the hold cells that setup repair adds as buffers are made delay cells.

The grid keeps its layers, widths and pitches: 44 VDD and 45 VSS TopMetal1 straps remain against 48 and 49, and the block's current is the same. The chip's feed rows are 180 µm apart for each net, so the shorter die keeps five VDD feed rows (45 to 765 µm, 220 feed points) and four VSS feed rows (135 to 675 µm, 180 feed points, against five and 245), and the top VSS straps run 160 µm past their last feed over the north macro row against 56 µm in release 3.0. The static drop was expected to rise by about 30%, from 0.060% to about 0.08%. The trial's placed database gave 0.344% against release 3.0's 0.252% with the memory test (own check, ideal clocks and placement estimates); release 4.0's routed layout gave 0.057% on the workload and 0.058% with the memory test, and its placed database 0.205% (run record "Release 4.0"), all far inside 3% per rail.

The spare grid keeps three rows over the band and takes 17 columns, 198.04 µm and 143.12 µm apart, so that column 8 falls on the centre of the central gap and carries one more group in each notch: 53 groups, no point of the band more than 122.2 µm from a grid point. With 16 columns no column would fall in the gap, and the port buffers at the top of the north notch would lie 287 µm from the nearest group. On the trial's placed design the farthest logic cell was 128.7 µm from a group.

Timing and power
~~~~~~~~~~~~~~~~

Every class but the read path had 0.98 ns or more at 7.50 ns in release 3.0's trial, and horizontal distances fall by 8%. The trial at 224 rows kept every class but the read path at 0.67 ns or more, and the read path's loss to +0.138 ns came from the placement of the capture registers, which the region brought back to +0.277 ns. Power falls slightly with the shorter wires.

Risks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - congestion in the band, worst at the gap's edges
     - trial global route and congestion map read before detailed routing; placement reads the router's layer adjustments, the capture registers' region at the cause
   * - 177 north pins at 0.96 µm
     - the port check (``make port-access``) on every routed layout and the pin comparison; pins could alternate over Metal2 and Metal4 if access failed, which it did not
   * - less room in the north notch for the input and configuration logic
     - the path report by class reads the AHB-Lite and pixel paths
   * - the die-area goal misses
     - three different, well-founded attempts at 224 rows, then the smallest even row count that closes, with the goal listed with its best figure

Release 5.0: power recovery
---------------------------

Release 5.0 lowers release 4.0's power on the functional workload by at least 10%, to at most 32.0 mW in sign-off's power check on the testbench's workload run at the typical corner, with the same function, registers, ID (0xC2C00404), ports, pin map, outline, clock window, limits and testbench. It is signed off with ``signoff/colusa_c2c_low_power.toml``, which includes the locked limits of that name: the compact outline's, with the goal ``power_mw`` at most 32.0. The outline and pin map stay, so release 5.0 replaces release 4.0 in place. Release 4.0 builds from its own commit.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 4.0's 35.62 mW by unit, cell class and SRAM pin (run record "Power breakdown of release 4.0") replaced the estimates of the plan. The workload spends most of its time filling the line buffer: the lanes produce output in 9.4% of its cycles (the duty of ``diff_valid``), yet 1,024 lane registers and 385 others ran on the free clock in every cycle, and each bank's group select stepped through four stale quarters of the held capture registers in every cycle, driving the crossbars' mux trees in all four lanes.

.. list-table:: Release 4.0 on the workload (mW)
   :header-rows: 1

   * - class
     - power
     - what it is
   * - flip-flops on the free clock
     - 10.42
     - 1,409 registers, 7.75 mW of it in the lanes' 1,024; about 5.7 µW each for the clock pin alone
   * - SRAM macros
     - 9.69
     - 10.49 mW with the pins as driven (below); A_DIN 1.78 mW, A_REN high in idle cycles 0.34 mW
   * - clock buffers
     - 4.95
     - 1,062 cells; the tree to the gates and free registers is most of it
   * - group select and crossbar
     - 2.96
     - the slot decode, the first-level muxes and the mux trees to the tap registers
   * - multipliers and sums
     - 2.31
     - the interpolators' combinational logic, driven by taps that load every cycle
   * - repair buffers
     - 2.12
     - 1.31 mW of it carries the write data to all eight macros
   * - flip-flops behind gates
     - 1.65
     - 3,864 registers
   * - hold delay cells, clock gates, other logic
     - 1.39
     - 694 delay cells 0.33 mW

Sign-off's power check weighs each of the macro's clock states by the product of the duties of A_MEN, A_WEN and A_REN, as if the three pins were independent. In release 4.0, with A_REN tied to the inverse of A_WEN, that counts too many reads and too few writes, and the macros come out 0.8 mW under their pins as driven. Once A_REN follows the read enable, the product counts only about a tenth of the accesses, and the check reads the eight macros at 1.2 mW where they draw 8.6 mW. The project's own check (``make power-as-driven``, ``scripts/power_breakdown.py``) takes the macros' clock power from the access counts, which the duties of the registered enables give exactly, and the Liberty's energy of each state, and judges the goal on that figure as well. It stands in ``tb/pending`` as a row of the tool.

Levers
~~~~~~

The levers were built in the order of the power that the breakdown gives them and measured one after another, each on its own layout through the whole flow and sign-off's power check (run record "Levers of release 5.0"). Each layout is a different placement, so a step also carries a few tenths of a milliwatt of layout noise.

.. list-table:: Levers, cumulative (mW on the workload)
   :header-rows: 1

   * - lever
     - estimate from the breakdown
     - power check
     - pins as driven
   * - release 4.0
     -
     - 35.62
     - 36.42
   * - clock gates on the registers that load in every cycle of a row: lane pipelines, correlator total and sum, difference data
     - about 7
     - 24.90 (-10.72)
     - 25.70 (-10.72)
   * - group select held outside the lane window
     - about 7 alone, less after the gates
     - 21.35 (-3.55)
     - 22.15 (-3.55)
   * - SRAM pins: A_REN from the read enable, address registers loaded only for an access, A_DIN held unless the bank is written
     - 0.34 and about 1.2
     - 13.49 (-7.86)
     - 20.91 (-1.24)
   * - clock gates on the pixel data register and on the west port registers while the block is the chain head
     - about 0.5
     - 12.76 (-0.73)
     - 20.17 (-0.73)
   * - each bank's write data held at the source instead of beside its macros
     - the write data's repair buffers, 1.31 mW, in part
     - 12.65 (-0.11)
     - 20.06 (-0.11)

The gates' estimate took the workload to keep them open about a tenth of the time. They gave more than estimated, because closing the lane registers also stills the multipliers and the crossbars' trees, which the estimate had left with the group select. At a sustained row rate, with a center row in every 76 cycles, the lane gates and the group select would save little: the workload's saving comes from the long fill of the line buffer before each swath's first center row.

The clock tree, the hold cells and power recovery in timing repair act on what the breakdown of the gated design leaves: about 3.3 mW in clock buffers, 0.16 mW in hold cells and under 0.3 mW in cells that repair sized up beyond drive 1 (run record "Trial of release 5.0").

.. list-table:: Flow levers, against the trial's 12.60 mW
   :header-rows: 1

   * - lever
     - estimate
     - measured
     - kept
   * - clock tree built without ``sg13g2_buf_16``, three attempts
     - about 0.4 mW
     - 12.02 mW (-0.58), setup +0.201 ns
     - no: each attempt left the latest sink about 0.02 ns over 2.55 ns
   * - power recovery in the clock-tree stage's repair, at its 0.9 ns setup margin
     - under 0.1 mW
     - 12.62 mW (+0.02)
     - no: no gain
   * - fewer hold cells
     - about 0.1 mW
     - not built
     - the held write data needs a delay cell on about every A_DIN bit (0.37 ns of hold time at the fast corner), and all 2,084 hold cells of the release draw 0.33 mW

RTL changes
~~~~~~~~~~~

Every new gate is a ``c2c_clock_gate`` with ``scan_en`` on its test enable, and every register behind it joins its clock's scan chains. The enables come from registers, except the pixel data register's, which is the input port's ``pix_valid`` with the ready register, timed against the input budget of 3.0 ns.

.. list-table::
   :header-rows: 1

   * - module
     - change
     - why it keeps the ports equal
   * - ``c2c_row_sequencer``
     - ``lane_window``, a register that is high from the cycle after a row's reads start until the last beat's stage D load (``reading`` or ``beat_pipe[5:0]``, one cycle late), and its input ``lane_window_next``
     - new signals only
   * - ``c2c_crossbar``, ``c2c_interpolator``, ``c2c_lane``
     - taps, products, interpolated pixels, delays, differences and gradient signs behind four gates a lane, open in the lane window
     - every value that reaches ``beat_valid`` is loaded inside the window, in the same cycles as before
   * - ``c2c_correlator``
     - beat total behind a gate open in the lane window; row sum behind a gate open on ``beat_valid`` or ``sum_final``
     - the row sum adds the total only on ``beat_valid``
   * - ``c2c_diff_output``
     - ``diff_data`` behind a gate open on ``beat_valid``, in place of its hold multiplexer
     - the same loads
   * - ``c2c_bank``
     - the quarter select index ``select_slot`` follows the slot only when ``lane_window_next`` is high and holds otherwise; the two address registers behind gates open for an access of the bank
     - the crossbar loads only in the lane window, when the index equals the old ``access_slot``; the macro reads its address only with A_MEN
   * - ``c2c_sram``
     - A_REN is A_MEN's enable without A_WEN, in place of the inverse of A_WEN
     - the macro reads A_REN only while A_MEN is high
   * - ``c2c_pixel_input``
     - a copy of the write buffer's head for each bank, behind a gate open for a write of that bank, drives that bank's A_DIN; the pixel data register behind a gate open on ``pix_valid`` and ``pix_ready``
     - the head holds until the macro samples it, two cycles after the request, so the copy taken one cycle after the request is the same word; the data register is read only after a taken word
   * - ``c2c_cascade``, ``c2c_regfile``, ``c2c_control``
     - the west port registers behind a gate that is open unless the value being written to chain head is 1 (``cfg_chain_head_next``)
     - they are read only while the block is not the chain head, and they load again at the edge at which chain head clears

The RTL freeze of release 5.0 is commit 4bb610a, the last RTL change of its trial.

Checking the RTL changes
~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence check proves the netlist equal to the new RTL, so it cannot see a change made in the RTL itself. ``make lockstep`` simulates the RTL beside release 4.0's, taken from commit f7a8a90 with its modules renamed, and compares all 13 output ports at both edges of ``clk`` and ``hclk`` in every run of the testbench and in two runs of a stimulus bench that clears and sets chain head while the west inputs move and clears CTRL.enable inside output rows and in the fill (run record "Lockstep comparison with release 4.0"). The testbench's runs cover the workload, each reset alone in mid-traffic, an access in the first cycle after each reset and a memory test run. ``make lockstep-fault`` shows it failing on a copy whose west gate follows chain head itself, which the testbench's 12 runs pass.

Idle power
~~~~~~~~~~

The block idles between swaths and while CTRL.enable is 0. Both are measured with sign-off's power check over a window of a testbench run (``make power-idle``): the workload run from 246,600 to 249,000 ns, after its last output row, with the block enabled and waiting, and the memory test run from 75 ns to its start, with CTRL.enable 0 after reset. The second window is only 31 cycles long and follows a reset, so its capture registers hold zeros. With the gates and the held select, idle power is the clock tree above the gates, the free registers and the gates' own clock pins.

.. list-table:: Idle power (mW, power check)
   :header-rows: 1

   * - state
     - release 4.0
     - release 5.0
   * - enabled, waiting for a swath
     - 27.07
     - 5.06
   * - CTRL.enable 0 after reset
     - 15.13
     - 5.37

Cascade port registers
~~~~~~~~~~~~~~~~~~~~~~

Release 4.0's placer set the east output registers beside the west inputs, 2,900 µm from their pins. Each cascade port register, with the repeaters between it and its pin, is now placed in a region 50 µm deep along its own edge, spanning the pins' rows and 50 µm above and below them, and the floorplan check holds every one within 100 µm of its pin (at most 87.1 µm placed). It fails 38 times on release 4.0's placed database (run record "Cascade port registers"). The band is crossed by the register-to-register paths inside the cascade, which have a whole core period, and the neighbour sees a sharp edge. The west port registers are gated while the block is the chain head, so the workload's random west inputs no longer cross the band to the east count.

Clock tree and read path
~~~~~~~~~~~~~~~~~~~~~~~~

The new gated branches of the lanes and of the write data landed later than the capture registers, so the ECO stage's aim for each macro's clock, 0.33 ns before the latest register of the block, moved the macros later and took the difference off the read path (bank 1's south macro 0.11 ns ahead of its captures in the first layout). Each macro is now aimed 0.33 ns before the latest of its own capture registers, and no earlier than the latest register less the window's room and 0.03 ns, so that the root trim can keep every sink inside 2.15 to 2.55 ns. The read path keeps +0.157 ns on sign-off's extraction against release 4.0's +0.277 ns (+0.109 ns in the trial): the macro's lead over its capture registers is about the same, and the loss is an inverter pair that repair put on one A_DOUT pin of bank 2's south macro and the larger load on that pin (run record "Trial of release 5.0", step by step).

The flow's routed timing now reads the slow corner with 12% more wire capacitance than its extraction and the fast corner with 12% less, the spread of sign-off's max and min RC corners. With the nominal extraction at both, a lane-to-correlator path through a one-drive cell read 0.26 ns better in the flow than at sign-off. The root chain is aimed at 2.25 ns on placement estimates, since the routed arrivals at the slow corner's capacitance came out about 0.2 ns later than before, more than the trim could take out. The clock insertion check reads the slow corner in the same way, and release 5.0 gives 2.174 to 2.536 ns. The routed tree can come out 0.03 to 0.04 ns later than the root trim's estimate, so the ECO stage measures it again after routing and trims the roots a second time where a clock's middle left its tolerance. Sign-off's own slow SPEF puts the sinks about 0.08 to 0.16 ns later than the flow's extraction does, 2.258 to 2.699 ns, inside the specification's 2.0 to 2.7 ns but over the end margin; release 4.0 reads 2.328 to 2.683 ns there.

Risks of the release
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - the goal is missed
     - the breakdown sized each lever before it was built; the goal is judged by sign-off (12.6 mW) and with the SRAM pins as driven (20.0 mW)
   * - sign-off's SRAM weighting hides power
     - the own check ``make power-as-driven`` judges the goal with the pins as driven, and the documents give both figures
   * - a new gate's enable misses its gating check at 7.50 ns
     - the enables come from registers; the trial reports the gating checks with the other paths
   * - an RTL change alters function
     - the lockstep comparison with release 4.0's RTL, the testbench, coverage and mutants, the model tests and the equivalence of the netlist with the RTL
   * - the read path loses margin
     - each macro aimed at its own capture registers, and the path report step by step against release 4.0's +0.277 ns
   * - the held write data adds hold paths at the macros
     - about 1,200 of the release's 2,084 delay cells are on A_DIN, against 198 of 694 in release 4.0; all hold cells draw 0.33 mW
   * - power moves into the memory test case
     - that case runs with its own configuration and must stay at or under release 4.0's 98.4 mW

Release 5.1: the clock window on sign-off's extraction
------------------------------------------------------

Release 5.1 is release 5.0 with its clock tree closed on the parasitics that the hand-off carries: the same RTL (freeze 4bb610a), function, registers, ID, ports, pin map, outline, limits, configuration and testbench, so it replaces release 5.0 in place. Sign-off extracts the routed layout afresh, and the hand-off's slow SPEF and Liberty models carry that extraction. On it release 5.0's ``clk`` sinks lay between 2.258 and 2.699 ns, 1 ps inside the specification's 2.7 ns, where the flow's own extraction, which the insertion check read, gave 2.174 to 2.536 ns.

The window
~~~~~~~~~~

Every sink of ``clk`` and ``hclk``, the SRAM clock pins included, lies between 2.15 and 2.55 ns on sign-off's slow SPEF, so each clock's skew is at most 0.40 ns. The insertion check (``make clock-insertion``) now reads that file, the one that ``make extraction`` takes from sign-off and the views are written from, and fails on release 5.0's layout (2.699 ns). The flow aims at 2.175 to 2.525 ns on its own extraction, which leaves 20 ps for the difference between the two extractions and 5 ps for the root trim at each end.

Cause of the difference
~~~~~~~~~~~~~~~~~~~~~~~

The two extractions agreed on capacitance and not on resistance. Timed in one session, release 5.0's sinks arrived 0.074 to 0.188 ns later with sign-off's file than with the flow's, and the two timers agreed to 0.9 ps on either file, so the difference lay in the extraction. The flow sources the platform's wire values in every stage, and their via lines set Via1 to Via4 to 2 ohm a cut, TopVia1 to 0.4 and TopVia2 to 0.22 ohm, a tenth of the technology LEF's. The database kept those values, so the flow's extraction and its placement estimates read every via at a tenth of its resistance, where sign-off sets the LEF's values before it extracts. The clock nets of release 5.0 summed 159,270 ohm in the flow's file against 648,876 ohm in sign-off's. A clock branch crosses Metal1 to Metal4 at every buffer and sink, so the deeper and longer branches lost the most: the lanes, the capture registers, bank 1 and the coefficient table, 4,338 sinks past 2.525 ns on sign-off's reading (run record "Extraction correlation of release 5.1").

The flow's extraction
~~~~~~~~~~~~~~~~~~~~~

The flow reads each cut layer's resistance from the technology LEF and sets it again with ``set_layer_rc -via`` after the platform's wire values, in every stage, so the placement estimates, the tree builder, the repairs and the routed extraction all see the vias as sign-off does. Nothing else changed: the same rules file and ``extract_parasitics`` call, and the 1.12 and 0.88 capacitance scales of the slow and fast corners. On release 5.0's layout every ``clk`` and ``hclk`` sink then read within 12 ps of sign-off's extraction, and on the layouts of the trial within 15 ps. The flow's routed setup and hold lie within 11 ps of sign-off's (run record "Extraction correlation of release 5.1"). The fallback of reading sign-off's extraction inside the ECO stage was not needed.

The tree
~~~~~~~~

With the vias counted, the tree builder balanced the branches that were late in release 5.0, and the tree was built again rather than pulled in branch by branch. Three settings follow from the vias and the narrower aim:

- The root chain aims at 2.14 ns on placement estimates, since the routed middle of the spread now comes 0.21 ns after the estimate (0.1 ns before).
- The tree builder's skew bound is 0.12 ns, against 0.25 ns. The aim leaves 0.35 ns, the macros stand at its early end and their capture registers about 0.2 ns later, so the other registers must fit in what is left. At 0.25 ns the registers spread over 0.32 ns on sign-off's extraction and the earliest capture registers came 0.05 ns after their macro; at 0.12 ns they spread over 0.21 ns.
- The ECO stage repeats the macros' and the roots' trims on each re-routed layout, up to four rounds, and may swap a delay cell of a root chain for another, since a trim judged on estimates landed up to 0.085 ns off once routed.

The macros keep release 5.0's positions, clock drivers on their capture gates' leaf and aims. No sink was moved by hand. A delay ahead of each capture gate, to move the capture registers later against their macro, was tried and taken out: its smallest step, about 0.1 ns, overshot the room of 23 of the 24 gates (run record "Clock window of release 5.1").

On sign-off's extraction release 5.1's ``clk`` sinks lie between 2.187 and 2.521 ns and its ``hclk`` sinks between 2.311 and 2.367 ns. The macros' clocks are at 2.187 to 2.249 ns and their capture registers at 2.392 to 2.481 ns, each macro 0.18 to 0.24 ns before its earliest capture register, and the read path keeps +0.230 ns against release 5.0's +0.157 ns (run record "Release 5.1").

Branches that moved
~~~~~~~~~~~~~~~~~~~

Against release 5.0 on sign-off's extraction, the branches that were late came in most, at their latest sink: the lanes from 2.699 to 2.480 ns, the capture registers from 2.691 to 2.481 ns, bank 1's other registers from 2.673 to 2.438 ns, the control unit from 2.671 to 2.456 ns, the pixel input from 2.670 to 2.506 ns and the coefficient table from 2.639 to 2.521 ns, now the block's latest sink. The SRAM clock pins moved from 2.258 to 2.430 ns to 2.187 to 2.249 ns, with the whole tree, since they stay at the window's early end. ``hclk``'s sinks moved from 2.340 to 2.356 ns to 2.311 to 2.367 ns.

Hold
~~~~

An earlier A_CLK adds hold room at the macros' inputs. The paths at risk are those launched from branches that moved earlier and those into sinks that a later root trim delays. They are judged at the fast corner against release 5.0's +0.081 ns and repaired with delay cells only, counted against release 5.0's 2,084.

Power at the sustained row rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0's workload keeps the lanes busy in 9.4% of its cycles, since most of it fills the line buffer, so its 12.6 mW mostly measures the fill. During a swath a center row leaves every 76 cycles. ``make power-sustained`` runs sign-off's power check over 20 such rows of the workload run (74,109 to 85,509 ns, rows 2 to 21 of the first swath) and gives the figure with the SRAM pins as driven beside it (run record "Power at the sustained row rate"). It is reported, not a goal. At that rate the lanes are busy in 64 of 76 cycles, their gates are mostly open, and the SRAM reads dominate, so release 5.0 draws 75.25 mW with the pins as driven against release 4.0's 76.82 mW. Sign-off's check reads 55.94 against 74.95 mW: nearly all of that step is its weighting of A_REN, which release 5.0 drives from the read enable.

Count chain at a swath's start
------------------------------

The row of eight found that after a core reset of one copy the copies east of it stay out of step, and that a kept count of an earlier swath can meet a later swath's first row by its two-bit tag, so that the east end sends a wrong count while every STATUS.chain is clear. Within a swath a copy cannot tell a stale kept count from a late neighbour's, but at a swath's start it can: the first output row of a swath starts about 128 row times after the last output row of the swath before, and a neighbour's count is at most one row late, so every count kept or held then belongs to an earlier swath.

Function
~~~~~~~~

A copy that is not the chain head drops every kept count and any held west count on its own first beat of a swath's first output row, and, while it is armed, in the cycle in which its west port register holds a row-sync with row start and swath start. The second case covers a copy that idles through a swath because it was enabled after the swath's input began. A drop sets no flag, since a copy stopped or reset leaves counts that are legitimately unmatched. The drop applies to the counts kept or held before its cycle, and a west count that arrives and a local count that becomes final in that cycle are handled after it. Judging within a swath is unchanged. The interface document, section Cascade, gives the chain beside release 5.2's and the limit that the drop rests on.

How it is built
~~~~~~~~~~~~~~~

The first beat is the cycle in which ``diff_valid`` and ``diff_sof`` are high at the ports. The row sequencer's ``beat_first`` (``row_first_beat`` in ``c2c_cascade``) is stage D's signal of the cycle before, which the output registers take, so ``c2c_cascade`` registers ``row_first_beat && row_swath_first`` into ``swath_first_beat``, cleared by the core reset, and drops in the cycle in which that flip-flop is high. The drop overrides the cascade's terms where they act: the kept counter loads the count that becomes final in the drop's cycle or none, the held flag and the hold take the arriving count, the oldest count takes the final count, and the judgement opens neither the east count nor STATUS.chain, nor the gates of the newest and oldest counts. The east count's data select and the candidate mux are left as they are, since a count is never judged in a drop's cycle. ID reads revision 6, 0xC2C00604.

Release 5.3 made the drop by a metal-only ECO on release 5.2's layout with its spare cells, from ``row_first_beat`` unregistered, so its drop acts one cycle early. That ECO's scripts and patches are kept in ``eco/`` and run at commit 070f386.
