Correction schedule of release 6.1
==================================

The requirements ask the correction to set the next row's read addresses, crossbar and
coefficients within twelve cycles of a row's last read. Release 6.0 loaded the back copy's
coefficients in cycle 13 (run record "Correction timing against the RTL"). This record covers
the RTL change of commit a3e6bda that loads them in cycle 12, the assertions that check it and
the function runs on it. Cycle 0 is the cycle at whose end the macros take the row's last read,
the center read of group 15, which the row sequencer issues in cycle -1.

Change
------

Both copies share one lookup of the coefficient table. In release 6.0 the phases were
registered with the bank rows (``rows_load``, cycle 11), so the forward copy's lookup and load
came in cycle 12 and the back copy's in cycle 13. Release 6.1 registers both phases with C and
p' in the correction step's cycle (``step_valid``, cycle 10), from the next effective pitch, in
the clock gate group of the correction registers; the phases' own gate is gone.
``coefficient_load_forward`` is a register of its own with the input of ``rows_load``, so the
forward copy's coefficients are loaded with the bank rows and crossbar select in cycle 11, and
``coefficient_load_back`` follows in cycle 12. The set-up of a swath's first center row is
blocked in the same cycles as before. ID reads 0xC2C00704.

The row sequencer's single assertion checked the bank rows only, and only that the frame count
was not at IDLE when they loaded; once the next row has started the count is at frame 0, so a
late load passed there. Three concurrent assertions replace it, ``rows_within_twelve``,
``forward_coefficients_within_twelve`` and ``back_coefficients_within_twelve``: each load must
fall while the frame count is in a row's tail frames 16 to 18, which span cycles 1 to 12, unless
``first_trigger`` was high one to three cycles earlier, which marks the set-up of a swath's first
center row (it needs the count at IDLE, so a row's own tail never has it).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - what ran
     - result
   * - 1
     - release 6.0's schedule with the three assertions (``sim/faults/back_coefficients_late.patch``
       on a3e6bda)
     - the bench's 12 runs through the simulator, one thread each, at 7.50 ns
     - ``back_coefficients_within_twelve`` failed in 11 runs: workload 49, resets,reset_sweep 26,
       pitch_limits,ahb 82, swath_switch 84, convergence,cases 500, chain,clamped,swath_drop
       297, framing 192, random seeds 1 to 3: 22, 30, 21, mbist_faults,mbist_rules 14; run
       mbist has no output row. Each run ended BENCH PASS with a non-zero exit; sign-off's
       bench check fails a run on a failed assertion
   * - 2
     - a3e6bda
     - the same 12 runs
     - all BENCH PASS with no failed assertion
   * - 3
     - a scratch copy of a3e6bda with ``step_valid`` delayed two cycles before the three loads
     - run workload
     - each of the three assertions failed 49 times, and the bench failed
   * - 4
     - a3e6bda
     - ``signoff run signoff/colusa_c2c_low_power.toml --only lock,design,bench,coverage,mutants
       -j 4``, beside the layout run of run record "Release 6.1"
     - all five passed: bench 12 of 12 runs (31.0 s of 40 under that load), lines 99.663%,
       branches 99.085%, mutants 29 of 30 and 16 of 20
   * - 5
     - a3e6bda
     - ``make correction-fault THREADS=4``, 5 s
     - the copy without a fault passed workload with no failed assertion; the planted copy
       failed it with ``back_coefficients_within_twelve`` 49 times
   * - 6
     - a3e6bda and release 6.0's RTL (000f116)
     - ``scripts/lockstep`` with ``LOCKSTEP_REFERENCE=000f116`` in a scratch worktree whose
       harness expects ID 0xC2C00604 from the reference and tolerates no chain difference,
       14 runs, 2 threads
     - every port equal in every cycle of all 14 runs but for the ID read (1,394,826 ``clk``
       and 653,819 ``hclk`` cycles)
   * - 7
     - a3e6bda
     - a scratch monitor beside the release bench, not committed, counting for each row the
       cycles from the last read to each event through hierarchical references; runs
       workload, convergence,cases, pitch_limits,ahb, swath_switch and random seed 1
     - every row gave the offsets below

Run 7's offsets over 49, 500, 82, 84 and 22 rows, beside release 6.0's from the run record
"Correction timing against the RTL":

.. list-table::
   :header-rows: 1

   * - event
     - cycle, release 6.1
     - cycle, release 6.0
   * - new C and p', phases (``step_valid``)
     - 10
     - 10 (phases in 11)
   * - bank rows and crossbar select (``rows_load``)
     - 11
     - 11
   * - forward coefficients (``coefficient_load_forward``)
     - 11
     - 12
   * - back coefficients (``coefficient_load_back``)
     - 12
     - 13
   * - next row's first read issued, where the next row followed at once (46, 491, 76, 70 and
       0 of those rows)
     - 13
     - 13

The next row's first read is issued in cycle 13 in both releases, and run 6 found the ports
equal, so the row rate (76 cycles at the full input rate), the first beat's limits, the idle
cycles between output rows, the reads nine cycles before a row's first beat and the correction
step in the cycle after a row's last beat are release 6.0's.

Mutants
-------

Run 4's draw left the survivors of release 6.0's draw: ``params_valid`` and ``rows_load``
without reset, the stuck window test in ``old_rows_left``, the ``!core_rst_n`` term of the
memory test controller's gate and bank 0's center read in bank 1's access, each argued
equivalent at the ports in earlier records (integration notes, section Known weaknesses).

Not run
-------

The products and interpolated pixels' cycles are read from the RTL's structure only. The
gate-level simulation of the bench runs is sign-off's (run record "Release 6.1").
