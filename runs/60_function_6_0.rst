Function checks of release 6.0
==============================

Release 6.0 builds the count chain's drop at a swath's start into the RTL and mends two faults
of release 5.3's RTL (design plan, sections Clocks, resets and modes and Count chain at a
swath's start):

* Release 5.3 took the drop's first-beat term from ``row_first_beat && row_swath_first``,
  stage D's signal of the cycle before the beat reaches the difference ports, so it dropped in
  cycle F-1 where F is the copy's own first beat. A west count held in F-1 was sent unchanged in
  F+16 with STATUS.chain set, a count matching the oldest kept count in F-1 was held instead of
  summed, and a held count judged in F-1 by the next arrival was lost. ``c2c_cascade`` now
  registers that term into ``swath_first_beat``, cleared by the core reset, and drops in F.
* The line into the core's request synchronizer was ``request & ~request_blocked``. After a
  short core reset both registers fall at the edge at which the slave sees ``core_ready`` low,
  and where ``request_blocked`` reaches the gate first the line pulses high. A ``clk`` edge in
  the pulse takes a request whose access then ends with ERROR. The line is now the flip-flop
  ``request_line``, loaded with the request's next state while the request is not blocked and
  cleared at once by ``core_active`` or ``ahb_hresetn``.

ID reads 0xC2C00604. The RTL is commit fa2ddc4, and the tests below are in commits 3c1b9b4,
6a8bb77 and 457d7ca. Every run used 4 threads or fewer, on the working tree of those commits.

Testbench
---------

The testbench in ``tb/`` stays as it is, and the release's bench is a copy of it with
``sim/bench.patch`` (``make bench``). The patch holds ECO 3's runs of the chain with ID
0xC2C00604, and it had the same fault as the RTL: its model of the copy dropped in F-1, and no
test put a count near F-1 or F, so the bench passed on both forms. The model now drops in F, and
part ``swath_drop`` gains a run that times counts at the west pins against F, with swaths
started at a fixed phase of the bank frame, and checks ``east_count_valid``, its tag and count
in every cycle from F-4 to F+43, and STATUS.chain in reads placed in fixed windows.

.. list-table::
   :header-rows: 1

   * - case
     - expected, and given by the current RTL
     - given by the RTL with the stage D term
   * - a count (tag 0, 1009) in the west port register in F-1, nothing kept
     - dropped, never sent, STATUS.chain clear
     - sent in F+16 with tag 0 and count 1009, STATUS.chain set
   * - two counts kept, a count with the oldest's tag in F-1
     - judged in F-1, the sum (tag 3, 1193) sent in F, no flag
     - nothing in F, STATUS.chain set
   * - a count held from F-8, the next count in F-1
     - the held count judged and sent unchanged in F (tag 2, 517), STATUS.chain set
     - nothing in F, STATUS.chain clear
   * - a count in F-1 and another in F
     - only the second sent, in F+17 (tag 2, 3001), STATUS.chain clear
     - an extra count in F+1 (tag 1, 77), STATUS.chain set

The RTL with the stage D term fails run ``chain,clamped,swath_drop`` with 17 errors in the
simulator and in the function checks' own simulator. The current RTL passes all twelve runs of
the design description. Sign-off's function checks of the current RTL with this bench
(``signoff run signoff/colusa_c2c_low_power.toml --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 376 s

Lines 99.666% (895 of 898), branches 99.088% (326 of 329), mutants 29 of 30 and 16 of 20 in
control logic, ``rtl_simulation`` 24.5 s of 40. The survivors lie outside the cascade: 25
(``params_valid`` never reset), 90 (``distance[7:6]`` stuck at 1), 102 (the memory test run
gate's ``!core_rst_n`` inverted), 103 (``rows_load`` never reset) and 110 (``read_center``
stuck at 1).

The timed STATUS reads of the last two cases fit their 16-cycle windows with 1 or 2 cycles to
spare at 7.50 ns; a read that misses its window fails the run as a stimulus fault.

Mutants of the drop
-------------------

``sim/drop_faults`` holds ECO 3's mutants of the drop made for the current RTL and a new one,
``drop_at_stage_d``, the old term. ``make drop-faults`` plants each in a scratch copy and runs
``+test=swath_drop``:

.. code-block:: text

   drop-faults: no fault, +test=swath_drop passed
   drop-faults: drop_at_stage_d caught with errors: 17, the first: ... (tag 0 count 1009)
   drop-faults: newest_gate_undropped survived +test=swath_drop, as listed
   PASS drop-faults 7 of 8 faults caught by +test=swath_drop, 1 surviving as listed

The mutant that opens the newest count's gate in a drop's cycle survives: the newest count is
read only while two counts are kept, a drop leaves one at most, and the store that makes the
second writes the newest count again. The equivalence check proved the synthesized cascade with
that mutant equal to the design's from reset, and called the oldest-gate and stage D mutants
not equivalent. Listing ``drop_at_stage_d`` as a survivor made the target fail, and so did the
previous bench patch, on which ``drop_at_stage_d`` survived. The release configuration lists the
seven caught mutants as sign-off faults.

Request line
------------

``sim/request_line`` runs the control block with the core reset synchronizer through the
fault's scenario: ``clk`` at 8.51 ns, ``hclk`` at 16.0 ns, a CTRL write of 0x00000001 whose
address phase is sampled at 296 ns, ``rst_n`` low from 312.5 to 315.5 ns, and the access ending
with ERROR. The script puts a transport delay of 0.2 ns on the request register's output in a
scratch copy of ``c2c_ahb_slave`` and sweeps the phase of ``clk`` from 0 to 8.50 ns in 0.02 ns
steps, 426 runs in one simulation of about a second. Each run must leave CTRL unwritten, and
every rise of the synchronizer's input must follow a rise of the request at the same ``hclk``
edge. The bench also checks that each run reproduces the scenario's timing and counts a run
that does not as missed.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - current (``make request-line``)
     - ``PASS request_line write done at 0 of 426 clk phases, line rose for no request sent at 0``
   * - with ``sim/faults/request_line_gate.patch``, the gate put back
     - ``FAIL``: write done at 10 of 426 phases (6.840 to 7.020 ns), the line rose for no request
       sent at 426; at 6.90 ns CTRL took 1 at 377.085 ns
   * - the gate with no delay
     - passes at every phase, as zero-delay runs did before

``make request-line-fault`` passes only when the check fails on the copy with the gate, and
fails with a fault that the check cannot see (``gain_read``) or a missing patch. With 0.3 ns
expected in place of 0.2 every run counted as missed, which shows that the simulator applies
the delay.

``scripts/sync_inputs.py`` traces the data input of every synchronizer's first stage in a
gate-level netlist under the functional case analysis and requires exactly one flip-flop behind
buffers, delay cells or inverters, and the constant 1 at a reset synchronizer's first stage.
On a synthesis of the current RTL: ``PASS sync_inputs 5``, ``u_request_sync`` fed from
``u_ahb_slave.request_line``. On a synthesis of the RTL with the gate: ``FAIL sync_inputs 1 of
5``, on the ``sg13g2_and2_1`` that joins ``request`` and ``request_blocked``. A data input from a
port, a clock gate or nothing, a free scan enable, a reset synchronizer fed by a flip-flop, a
renamed first stage, a run without case analysis and a missing netlist each failed it.

The simulation takes the skew as one transport delay; the netlist check covers the structure of
the layout's netlist. The netlist check does not read reset pins: ``request_line`` is cleared
through an AND of ``core_active`` and ``ahb_hresetn``, which can only make the line fall.

Row and lockstep
----------------

``make row-sim`` runs the row of eight copies of the RTL in runs ``lockstep``, ``swaths``,
``reset``, ``reset_no_rearm``, ``reset_last_row`` and ``late_enable``, all passed (about 40 s).
The row bench's model dropped in F already; its check that the cycle before F held no count,
which had let release 5.3's early drop pass, is gone. The row cannot tell the two forms apart:
the RTL with the stage D term passed all six runs, since in a row the cycle before a copy's first
beat of a swath holds no arrival, judgement or final count. Run ``reset_unarmed``, which
reported the counts after a reset without the re-arm and did not judge them, is dropped, since
``reset_no_rearm`` judges the same stimulus.

``make lockstep`` compares the RTL with release 5.2's RTL from commit 070f386 at every ``clk``
and ``hclk`` edge, in every run of the release's bench and of the stimulus bench at seeds 1 and
2. The reference's swath start is now read at its ports (``diff_valid`` and ``diff_sof``): with
stage D's term it hid the early drop and failed the current RTL.

.. code-block:: text

   PASS lockstep every port equal to commit 070f386 in 1 of 14 runs, the others differing only
   where named (...), 1394826 clk and 653819 hclk cycles
   PASS lockstep_fault ... west_port_head_clear.patch differs ... in 1 of 1 runs
   PASS lockstep_fault ... drop_before_first_beat.patch differs ... in 1 of 1 runs

Twelve runs differ only by the ID read, and the chain run and the two stimulus runs also at
swath starts that find a kept or held count (14 such cycles in the chain run, the first one
cycle later than release 5.3's). The registered request line made no port differ in any run,
the reset runs included. The same comparison against release 4.0 (``LOCKSTEP_REFERENCE=f7a8a90``)
passes with the same figures. While the two chains hold different counts after a swath start,
the comparison skips the east count ports and STATUS.chain, so a fault of the chain in that time
is left to the bench.
