Function checks of ECO 1
========================

ECO 1 makes release 1.1. GAIN resets to 7 instead of 4, in the register and in the three
copies that the row sequencer resets, and ID reads 0xC2C00204 (revision 2) instead of
0xC2C00104. At GAIN 4 the row sum's noise on a featureless area walks the correction C by
several 1/32-row steps, so software that enables tracking without writing GAIN gets a
wandering pitch. Release 1.0's RTL, testbench, model and tests stay as they are.
``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/model.patch`` are applied in that order to
a copy of them, which ``make eco-sources`` builds in ``build/colusa_c2c_eco/src``.

Reference model
---------------

The model's configuration now defaults to GAIN 7. The convergence study ends with a section
that sets GAIN at the reset value of each release, on the same featureless images as before
and on the periodic image 0.42 row off its pitch. ``python3 model/converge.py`` ran in the
patched copy (``build/colusa_c2c_eco/src``) in 34 s::

   GAIN at reset: 4 in release 1.0, 7 in release 1.1; gradient from taps 0 and 3
   featureless area, 2000 output rows, C starts at 0
   image         PITCH  release  GAIN  mean C  min C  max C  rows within one step of 0
   100 or 101      640      1.0     4   -2.84     -9     +4                       21.4%
   100 or 101      640      1.1     7   +0.00     +0     +0                      100.0%
   128, noise 4    649      1.0     4   -1.18    -32    +32                        3.4%
   128, noise 4    649      1.1     7   -8.11    -14     +2                        1.9%

.. list-table::
   :header-rows: 1

   * - figure, model study in the patched copy
     - GAIN 4 (release 1.0)
     - GAIN 7 (release 1.1)
   * - C over 2,000 rows of 100 or 101, PITCH 640: range, mean, rows within one step
     - -9 to +4, -2.84, 21.4%
     - 0 to 0, 0.00, 100%
   * - the same at PITCH 649
     - -14 to +4, -7.55, 9.4%
     - 0 to 0, 0.00, 100%
   * - C over 2,000 rows of 128 with noise 4, PITCH 640
     - -32 to +32, -1.86, 6.2%
     - -5 to +5, +0.63, 33.7%
   * - the same at PITCH 649
     - -32 to +32, -1.18, 3.4%
     - -14 to +2, -8.11, 1.9%
   * - rows to converge on the periodic image, PITCH 663 and 636
     - never, C alternates between -32 and +32
     - 2 and 1
   * - the same with noise 4: first row within one step, rows within one step
     - never, 0%
     - 1 (both), 97.5%

At GAIN 4 tracking does not converge on the periodic image at all. Near lock the row sum
changes by 174 per step, so a shift of 4 moves C by about 11 steps for each step of error,
and C swings from one clamp to the other every row. At GAIN 7 it moves C by about 1.4 steps
a step, so C overshoots once and stays within one step.

GAIN 7 does not stop the walk on the noisy flat image at PITCH 649. There the outer-tap
gradient's noise bias between whole-row phases (design plan, section Correlator) pulls C
toward PITCH 640, 9 steps below, so the mean C is -8.11. GAIN 8 gives -7 to 0 on the same
image (the study's featureless table). The ECO does not change the gradient.

``make eco-model-tests`` passed 37 tests, release 1.0's 36 and
``test_reset_gain_holds_flat_area_and_converges``. The new test holds C within one step on
four 427-row images of 100 or 101 at the model's default GAIN, and convergence on the
periodic image within four rows.

Testbench
---------

``GAIN_RESET`` is 7 and ``ID_VALUE`` 0xC2C00204. In run ``convergence`` the featureless
swath of 100 and 101 now follows a reset of both domains, and only CTRL is written before
it, so it runs with PITCH 640 and GAIN 7 from reset. A stimulus check confirms that the
swath ran with the reset values. The bound on C there was 12 steps either way and is now
one. The model study gives C no step at all over 2,000 rows of this image at GAIN 7, and the
one step allows for the bench's own pixels, drawn by its hash on a 427-row swath (300
output rows). The inner-tap sum of about -64 a row is now inside the dead band of 128 as
well, so on this image C no longer tells the gradient's taps apart. The ROWSUM reads and
the other images still do: a scratch copy of the patched RTL with the sign from taps 1 and 2
failed all twelve runs, on ROWSUM reads and on output differences.

Two values of the reset sweep equalled the new reset value, and a GAIN that a lost reset
or a wrongly taken write left at that value could not be told from the reset. The GAIN
written before each swept reset was 5 to 15 and is now 8 to 15 and 0 to 2. The GAIN write
in the first cycle after the reset, which must get ERROR, was 7 and is now 12.

.. code-block:: text

   release 1.0 bench on release 1.0 RTL:  pixels of 100 and 101: C ranged over -1 to 3 in 300 rows, mean 1.83
   patched bench on the patched RTL:     pixels of 100 and 101: C ranged over 0 to 0 in 300 rows, mean 0.00

Sign-off's function checks
--------------------------

``make eco-function THREADS=4`` (``signoff run signoff/colusa_c2c_eco.toml --only
lock,design,bench,coverage,mutants -j 4``) on the patched copy of commit 9f93042 took 5
minutes 5 seconds::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 303 s
   SIGNOFF PARTIAL colusa_c2c_eco (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, `testbench on the restated reset windows <16_bench_reset_windows.rst>`_
     - release 1.1, this run
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - cycles a row on the workload
     - 76 cycles
     - 76 cycles
   * - lines covered
     - 99.7% (665 of 667)
     - 99.7% (665 of 667)
   * - branches covered
     - 99.2% (249 of 251)
     - 99.2% (249 of 251)
   * - mutants caught, all
     - 27 of 30, 3 proved equivalent, 1 set aside
     - 27 of 30, 3 proved equivalent, 1 set aside
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - simulated time of the twelve runs
     - 18.0 s
     - 12.8 s

The uncovered lines and branches are release 1.0's: the slave's ``default`` state arm and
the ``test_mode`` arm of the reset synchronizer. The simulated time depends on the machine's
load and is not a figure of the design.

Mutants
-------

The same checks on an unpatched copy of release 1.0 in a scratch folder gave the same
draw and the same verdict for every mutant. The six survivors are release 1.0's six, with
the arguments of `sign-off of the closure <17_closure_signoff.rst>`_ and the record of the
testbench on the restated reset windows: the inverted clock on
``u_line_buffer.u_bank0.u_back_north_gate``, ``params_valid`` and ``rows_load`` never reset,
the window test stuck at 1 in ``old_rows_left``, the slave's request index and direction
loaded in WAIT rather than CAPTURE, and bank 1 accessed whenever the center row lies in it.
Two mutants of the draw sit on values that the patch changes, ``cfg_gain[1]`` stuck at 0 and
bit 14 of the ID read data stuck at 1, and run ``ahb`` catches both. No test was added.

A first scratch configuration without the ``[[inserted]]`` table left ``scan_en`` free in
the mutant analysis. The set-aside mutant, the enable of ``u_line_buffer.u_bank0.u_south``
stuck at 1, then survived, since with ``scan_en`` high the open capture gates load the extra
reads. With ``scan_en`` held at 0, as both sign-off configurations hold it, it only adds
reads that no capture register takes.

Seen to fail
------------

Each changed check was seen to fail on a bad input in a scratch copy, with ``signoff run
--only design,bench``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - patched bench and model on release 1.0's RTL
     - 0 of 12 runs pass; every run fails on ``ID read c2c00104``, and run ``ahb`` on
       ``read of 00c returned 00000004, the test expected 00000007``
   * - the same, with only the ID part of the RTL patch applied
     - runs ``ahb``, ``resets,reset_sweep`` (504 errors) and ``convergence`` (58 errors) fail;
       on the featureless swath CORRECTION read 1 to 3 where the bench's model had 0
   * - the bound: bench with ``GAIN_RESET`` 4 against that RTL, so that both reset GAIN to 4
     - only ``convergence`` fails: ``pixels of 100 and 101: C ranged over -1 to 3, more than
       one step from 0``
   * - the new model test on release 1.0's model (GAIN 4 by default)
     - ``assert np.int64(4) <= 1`` on the first image

Not run
-------

The gate-level runs of the bench, equivalence, the layout and the rest of sign-off on the
patched design were not run here. The bench was run only with Verilator, through sign-off.
