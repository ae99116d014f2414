Function checks of the 133 MHz grade
====================================

Main now builds release 2.1's RTL, with ECO 2 taken in, and judges it at the 133 MHz grade:
``clk`` at 7.50 ns, ``hclk`` at 16.0 ns and the sign-off configuration
``signoff/colusa_c2c_133.toml``. ``design.json`` gives the clock at 7.5 ns and the run list
with ``+test=chain,clamped``, and ``tb/`` is the locked copy of release 2.1's bench. The
checks below ran on commit e394709 and on the branch's commits after it, which add the
wait-state simulation and leave the RTL, the model and the bench unchanged. The machine was
shared with place-and-route runs, and every run used 4 threads.

Model tests and sign-off's function checks
------------------------------------------

``make model-tests`` passed 92 tests in 5.8 s.

``make function THREADS=4`` stopped at once, before any check, with exit 2::

   signoff run signoff/colusa_c2c_133.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

Commit 5379c68 brought ``tb/pending`` in with the locked bench. It holds one row, ``* any
item of the 133 MHz grade may be listed while it is closed``. ``signoff/pending`` held the
``tool:`` row of the memory test's power and drop on the placed database. The sign-off
command reads both lists and refuses to choose, so ``make function`` failed on main as it
stood at e394709, and with it ``make ci``. Commit d21cf31 keeps one list: the ``tool:`` row
joined ``tb/pending``, which the lock allows for a locked list (rows may be dropped or
narrowed and ``tool:`` rows added), and ``signoff/pending`` was removed. The whole sign-off
on the grade's layout (``runs/37_release_3_0.rst``) ran these checks again on main.

To get the figures, the same command ran on a scratch copy of commit e394709 with
``signoff/pending`` removed and ``tb/`` as locked, in 7 minutes 57 seconds::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 476 s
   figures: bench_row_cycles=76 bench_mbist_start_ns=309 bench_mbist_end_ns=92869 bench_mbist_cycles=12307
   SIGNOFF PARTIAL colusa_c2c_133 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1's bench at 8.51 ns (`function checks of ECO 2 <31_eco2_function.rst>`_)
     - the grade at 7.50 ns, scratch copy of e394709
   * - lock
     - not applicable
     - 0 of 8 locked files changed, 0 pending rows beyond the locked list
   * - bench runs passed
     - 12 of 12
     - 12 of 12, every run at 7.5 ns on ``clk`` and 16.0 ns on ``hclk``
   * - cycles a row on the workload
     - 76
     - 76
   * - memory test, bench figure
     - 12,304 cycles
     - 12,307 cycles, 309 to 92,869 ns
   * - lines covered
     - 99.65% (861 of 864)
     - 99.65% (861 of 864)
   * - branches covered
     - 99.04% (308 of 311)
     - 99.04% (308 of 311)
   * - mutants caught, all
     - 27 or 26 of 30
     - 28 of 30, 3 proved equivalent
   * - mutants caught, control logic
     - 16 of 20
     - 16 of 20, 2 proved equivalent
   * - simulated time of the twelve runs (``rtl_simulation_s``)
     - 19.9 to 34.0 s
     - 26.2 s

The uncovered points are those of release 2.0: the slave's and the memory test controller's
``default`` arms and the ``test_mode`` arm of the reset synchronizer. The bench's memory test
figure counts core cycles from the start write to the read that shows done, which includes
the crossings of both accesses, so it grows by three cycles with the faster ``clk``.

The survivors are mutants 17 (lane 0's coefficient gate clock inverted at the pin of a bank's
clock gate), 28 (``params_valid`` never reset) in the draw over all modules, and 90
(``distance[7:6] == 2'b01`` stuck at 1 in ``old_rows_left``), 102 (``!core_rst_n`` inverted
in the memory test's run gate), 103 (``rows_load`` never reset) and 110 (``read_center``
stuck at 1 in bank 1's access) in the control draw. Mutant 19, which survived one run of
ECO 2's checks when its proof gave no answer, was proved equivalent here.

No mutant of either draw lies in STATUS.clamped's lines: the status update in
``rtl/c2c_regfile.sv`` (line 151), the stepped value, its limits and ``set_clamped`` in
``rtl/c2c_row_sequencer.sv`` (lines 294 to 315), and the ports and wiring in
``c2c_control.sv`` and ``colusa_c2c.sv``. The nearest is mutant 94 at
``c2c_row_sequencer.sv`` line 291, ``!coefficient_load_forward`` inverted in
``first_trigger``, which the set term reads as ``!first_trigger``. It hung run
``random,seed=2``. The draw's other mutants in the two files are 5, 28, 90, 98, 99 and 103 in
the row sequencer and 9, 93 and 96 in the register file. The flag is therefore still judged
by run ``clamped`` and its bad inputs, not by the draw.

``make sram-model-compare`` passed in 1.7 s (``0 differences of A_DOUT in 200005 cycles,
104100 reads compared, seed 1``), and ``make workload-kit-sram`` passed in 4.8 s at the 7.5 ns
of ``design.json`` (``outputs equal (3136 difference beats, 3284 stream lines at the same
edges), row_cycles 76 with both, 0 A_DOUT differences in 14112 reads``).

Wait states of quiet accesses
-----------------------------

At 133.3 MHz two core periods (15.0 ns) and both crossing paths can fit in one 16.0 ns
``hclk`` period, so a quiet core-register access can end after four wait states, where the
interface document (section AHB-Lite slave) gives five or six at 117.5 MHz. The locked bench
checks only the upper bounds. ``make wait-states`` runs ``sim/wait_states_tb.sv`` in the
simulator, on the RTL top with the bench's SRAM model for the macros, and fails on any quiet
access with fewer than 4 or more than 6 wait states, on a read that returns a wrong value, on
an ERROR response and when it made no access.

An access is quiet when its address phase is sampled at least three ``hclk`` edges after the
previous access completed, with nothing else pending, CTRL.enable at 0 and no pixel traffic.
The bench leaves 2 to 9 idle cycles before each one. It writes CTRL (enable clear), PITCH,
GAIN, STATUS and COEF words, and reads these and CORRECTION, ROWSUM, ROWCOUNT, NONZERO, MBIST
and MBIST_FAIL, each against the value written or its reset value. A wait state is an
``hclk`` edge of the data phase at which ``ahb_hreadyout`` is sampled low.

The request rises at the second edge after the address phase. The core takes it at the third
``clk`` edge after it reaches the synchronizer, and the acknowledge needs two ``hclk`` edges
back. An access therefore takes four wait states when the first ``clk`` edge after the
request's arrival, plus both crossing delays, falls within 1.0 ns (16.0 ns less two core
periods) of the request's rise, and five or six otherwise. At 8.51 ns two core periods exceed
16.0 ns and four cannot occur.

.. list-table::
   :header-rows: 1

   * - pass
     - stimulus
   * - phase sweep
     - 160 offsets of ``clk`` against ``hclk``, spread over one ``hclk`` period, each taken by
       8 accesses; a stretched low phase of ``clk`` puts its edges at the offset before every
       access
   * - phase sweep with crossing delays
     - the same offsets, with a delay drawn for the request and for the acknowledge before each
       access: 0, the bound, or uniform up to the bound
   * - drifts
     - ``clk`` off its period by +100, -100, +1000 and -1000 ppm, 400 accesses each, the phase
       walking freely, with delays drawn as above

A crossing delay holds the first stage of the synchronizer at its old value until the change
is older than the delay. It stands for the crossing path up to the constraints' bound, one core
period (7.50 ns, and 8.51 ns in the run at that clock), and for a synchronizer that resolves
one edge late. A scratch run that printed the first ``clk`` edge after each request found
that every access of the first pass took four wait states exactly when that edge came less
than 1.0 ns after the request (1,280 of 1,280 accesses).

.. list-table::
   :header-rows: 1

   * - pass (seed 1)
     - 7.50 ns, wait states: accesses
     - 8.51 ns, wait states: accesses
   * - phase sweep
     - 4: 240, 5: 1,040
     - 5: 1,280
   * - phase sweep with crossing delays
     - 4: 23, 5: 1,086, 6: 171
     - 5: 815, 6: 465
   * - drift +100 ppm
     - 4: 7, 5: 340, 6: 53
     - 5: 247, 6: 153
   * - drift -100 ppm
     - 4: 5, 5: 341, 6: 54
     - 5: 256, 6: 144
   * - drift +1000 ppm
     - 4: 5, 5: 335, 6: 60
     - 5: 265, 6: 135
   * - drift -1000 ppm
     - 4: 5, 5: 342, 6: 53
     - 5: 266, 6: 134
   * - all 4,160 accesses
     - 4 to 6 (285, 3,484, 391)
     - 5 to 6 (3,129, 1,031)

::

   PASS wait_states 4 to 6 wait states in 4160 quiet accesses at 7.5 ns (wait states:count 4:285 5:3484 6:391)
   PASS wait_states 5 to 6 wait states in 4160 quiet accesses at 8.51 ns (wait states:count 5:3129 6:1031)

Seeds 2 and 3 at 7.50 ns gave 4 to 6 as well (284, 3,516, 360 and 284, 3,568, 308). A run
takes about 4 s, compilation included. The 8.51 ns run (``make wait-states
WAIT_STATES_PERIOD=8.51``) is for the record only.

Seen to fail
------------

``WAIT_STATES_FAULT`` applies a patch from ``sim/faults`` to a copy of the RTL in the build
folder, and the check then runs on that copy. Each bad input failed.

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - ``acknowledge_extra_stage``: a third flip-flop after the acknowledge synchronizer
     - 5 to 8 wait states, 422 errors; the phase sweep alone gives 5 and 6 and passes, and the
       crossing delays give 7, first ``read of 020 took 7 wait states, not 4 to 6 (phase sweep,
       drawn crossing delays, clk edge 0.850 ns after the request, delays 0.000 and 7.500 ns,
       ...)``
   * - ``acknowledge_one_stage``: the acknowledge taken into ``hclk`` through one flip-flop
     - 3 to 4 wait states, 378 errors, first ``read of 00c took 3 wait states, not 4 to 6 (phase
       sweep, no crossing delay, clk edge 0.050 ns after the request, ...)``
   * - ``gain_read``: GAIN reads with bit 0 cleared
     - 136 errors, first ``read of 00c returned 00000006, expected 00000007``
   * - ``WAIT_STATES_ARGS="+offsets=0 +drift_accesses=0"``, no access
     - ``FAIL wait_states none no quiet access was made``

A third flip-flop in the request synchronizer, on the core side, was tried once with a patch
that was not kept. It passed with 5 to 6 wait states (2,367 and 1,793), since the bound of 6
leaves room for one more core cycle, and the four wait states of the grade were gone. The
check holds the interface document's range and does not require that four be seen, so a
change that loses them is shown only by the histogram.

Other changes
-------------

``scripts/four_state_bench.sv`` runs ``clk`` at 7.50 ns. ``make four-state-synth`` was not
run, since this build has no synthesized netlist (``build/colusa_c2c/1_synth.v``). The
script ran once on the RTL files joined into one file instead, which built and passed (``PASS
four_state_sim 0 unknown samples on 11 control outputs``), and that run is no netlist check.

Not run and open
----------------

Main's ``make function`` fails until one list of open items is removed, as above. The
figures of this record come from a copy without ``signoff/pending``. The interface document
still gives 5 or 6 wait states at 117.5 MHz, and the grade's 4 to 6 is not yet written there.

The wait-state bench is a zero-delay simulation. Its crossing delays act only on the
request and acknowledge synchronizers, not on the held index, direction and data, and a
synchronizer that resolves more than one edge late is not modelled. Only quiet accesses with
the datapath idle are counted: the first access after a reset (10 at most), accesses within
two edges of the previous one (9 at most) and accesses during pixel traffic or a memory test
run are not judged. Gate-level runs, synthesis, equivalence, layout and the rest of sign-off
of the grade were not run.
