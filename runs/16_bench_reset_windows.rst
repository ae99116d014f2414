Testbench on the restated reset windows
=======================================

The AHB-Lite slave now decides only from a two-flop copy of the core reset state, a core
reset blocks the request line at once, and 78 more clock gates hold most register groups.
The slave's core reset windows in the Colusa-C2C interface, section Clocks and resets, were
restated to match. The testbench of the earlier windows failed on this RTL::

   FAIL  bench        15 of 16 items passed, 178 s
         fail run/test=resets,reset_sweep: BENCH FAIL: 114 errors

Most errors were a waiting access that completed OKAY after ``rst_n`` fell, which the new
slave does with the answer the core gave before the reset, and the access planned for the
first allowed cycle after the reset, which now waits behind a swept access that ends with
ERROR two cycles later than before.

Changes to the testbench
------------------------

The windows were brought to the restated rule. An address phase sampled up to 4 ``hclk``
cycles after ``rst_n`` rises must get ERROR, one in the fifth may get either response and
later ones complete normally. An access that was waiting when ``rst_n`` fell may complete
OKAY no later than 3 cycles after the fall, and must otherwise complete with ERROR within 5,
whose first cycle follows the third edge. An answer held across the fall is checked against
the registers as they were before it, and a write in such an access changes nothing, since
the reset undoes it. A core reset now leaves every register at its reset value, whatever
write it cut. The earlier testbench let such a write appear after the reset.

New directed checks, all within the existing runs:

* ``reset_sweep``: 20 short ``rst_n`` pulses of 2 to 80 ns, each against a PITCH write. In
  half of them the write's address phase is sampled at the first ``hclk`` edge after the fall
  and must get ERROR. In the other half the core has already acknowledged the write when
  ``rst_n`` falls, and the write completes OKAY in all ten. PITCH must read 640 afterwards
  in every case.
* ``reset_sweep``: after each of the 258 swept resets, PITCH, GAIN or a coefficient is read
  or written in the first cycle allowed to complete normally (the sixth edge after the rise
  in 244 of them), and all three gated registers are then written back to back and read back
  with the block disabled.
* ``ahb``: the core's answer must stay as loaded while its acknowledge is high. STATUS.overrun
  is set after the core answered a read of STATUS and before the slave takes the answer, and
  the read must return 0. The testbench may not reach inside the design (sign-off's design
  check fails ``bench/inside`` on a reference to ``dut.u_control``), so this stands in for an
  assertion on the held response.

Each new check was seen to fail on a bad copy of the RTL, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - bad input
     - what it gave
   * - request line not blocked by the core reset
     - ``reset_sweep``: 5 errors, PITCH read 1000 to 1024 after a write taken at the first edge of pulses of 2.0 to 17.0 ns
   * - response registers loaded while the request is high
     - ``ahb``: STATUS read 00000004, the answer changed after the core gave it
   * - slave deciding new transfers from the unsynchronized reset state
     - ``reset_sweep``: 40 errors, an access 54.97 ns after the rise did not get ERROR
   * - core reset term left out of the PITCH gate enable
     - ``ahb``: PITCH read 0 after the first reset (zero start); no error from an all-ones start

Sign-off's function checks
--------------------------

``signoff run signoff/colusa_c2c.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/function`` on commit a83d7de (RTL 8a96591) took 6 minutes 1 second, and
the same figures came again on effbb02, which changed only this record and the README, in
6 minutes 7 seconds::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 360 s
   SIGNOFF PARTIAL colusa_c2c (not signed off): 5 passed

The twelve runs simulate in 18.0 s together (Verilator's wall times: ``resets,reset_sweep``
3.60 s, ``swath_switch`` 3.34, ``convergence`` 2.02, ``framing`` 1.87, ``pitch_limits``
1.63, ``cases`` 1.39, ``random`` with seeds 1, 2 and 3 1.24, 0.72 and 0.51, ``workload``
0.75, ``chain`` 0.63, ``ahb`` 0.46).

.. list-table::
   :header-rows: 1

   * - figure
     - `whole sign-off after the review fixes <12_review_signoff.rst>`_
     - this run
   * - lines covered
     - 99.4%
     - 99.7% (665 of 667)
   * - branches covered
     - 98.5%
     - 99.2% (249 of 251)
   * - mutants caught, all
     - 28 of 30
     - 27 of 30 (4 of them by a hang), 3 others proved equivalent and 1 set aside
   * - mutants caught, control logic
     - 18 of 20
     - 17 of 20 (1 of them by a hang)
   * - simulated time of the twelve runs
     - 14.3 s
     - 18.0 s

The draw changed with the RTL, so the two mutant columns count different mutants. Sign-off
set aside 14 drawn mutants by rule and drew others in their place, each changing only a RAM's
idle pins, unused reads or the order of words, or scan mode. The
uncovered lines are the slave's ``default`` state arm and the ``test_mode`` arm of the reset
synchronizer.

Survivors
---------

Six mutants survive. None can be told from the design at the ports, and the mutants are
simulated without the RTL's assertions.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the ports sees it
   * - ``c2c_clock_gate``: the ``CLK`` pin of ``u_line_buffer.u_bank0.u_back_north_gate`` inverted
     - The capture moves to the falling edge of the same cycle, while the SRAM data is stable
       for the whole cycle, so zero-delay simulation gives the same values. The clock gate
       wrapper's assertions fail on an inverted ``CLK`` pin (seen in a scratch copy, 9 ns into
       run ``ahb``), but the mutant model carries no assertions.
   * - ``c2c_row_sequencer``: ``params_valid`` never reset
     - Every reader of it is gated by ``cfg_enable``, which the reset clears, and the register
       is cleared at the first clock edge while ``cfg_enable`` is low.
   * - ``c2c_row_sequencer``: ``rows_load`` never reset
     - Its input is 0 during the reset, and the reset synchronizer holds the core reset for
       two ``clk`` edges, which load that 0 before any reader leaves reset.
   * - ``c2c_row_sequencer``: the window test stuck at 1 in ``old_rows_left``
     - A new swath is queued and switched to one cycle later, with the same PITCH and GAIN,
       which changes nothing at the ports.
   * - ``c2c_ahb_slave``: the request index and direction loaded in WAIT rather than CAPTURE
     - They load one ``hclk`` cycle (16 ns) after the request line can rise and hold the same
       value for the rest of the access. The core acts on a request at the third ``clk`` edge
       after the line rises, at least 17.02 ns later, so it always sees the new index. Only a
       core clock faster than 8.0 ns could show it.
   * - ``c2c_bank``: bank 1 accessed whenever the center row lies in it
     - This adds reads outside a row's frames and in the write slot when there is no write.
       Their words go to capture registers that the next row loads again before the lanes use
       them, or to none, so no output changes.

A mutant that leaves the core reset out of a clock gate's enable depends on the
simulator's start state. From the all-zero start of Verilator, which the bench, coverage and
mutant runs use, ``core_rst_n`` starts low and never falls, so a register behind a closed
gate keeps its start value. Such a mutant is caught where the register resets to a value
other than zero and is read after the first reset (PITCH, GAIN, the coefficient table), and
is equivalent where it resets to zero. This draw held one, in the enable of the pixel
input's write group, which resets to zero, and sign-off proved it equivalent. From an
all-ones start ``core_rst_n`` falls at time 0, the asynchronous reset clears every register,
and such a mutant survives. In hardware it changes nothing, because the asynchronous reset
acts with the gate closed.

Not checked
-----------

The gate-level runs of the bench were not repeated. An RTL run from an all-ones or random
start stops at time 0 on the clock gate wrapper's ``gated_fall_with_clock`` assertion, since
the gated clock falls from its start value while ``clk`` is low, so the start-state
comparison above was made with assertions off.
