Memory test: RTL, model and testbench
=====================================

Release 2.0 adds the memory test of the design plan's section Memory test and takes ECO 1
(GAIN resets to 7) into the RTL, with ID revision 3. The specification came first (commit
ee8a5da), then the reference model (6453ece), the RTL (7f86682) and the testbench, which
was written from the specification by an author other than the RTL's (5a2aa68). ECO 1's
patches left main's build at 60cc7a9, and release 1.1 builds from its own commit.

Synthesis
---------

``make synth`` on the memory test's RTL, against release 1.x:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.x
     - release 2.0
   * - cells after synthesis
     - 23,527 (1.0), 23,510 (1.1)
     - 26,116
   * - flip-flops
     - 4,892
     - 5,272
   * - collars (eight)
     -
     - 2,013 cells, 256 flip-flops, 8 clock gates
   * - controller
     -
     - 390 cells, 124 flip-flops, 2 clock gates

The collars' compare, 64 exclusive-ORs and the lowest failing bit, is most of the growth.
Its first form, a plain priority encoder, missed the synthesis estimate by 0.89 ns and was
split into a search within each byte and a choice of the first failing byte, which met it
with 0.69 ns to spare. The address-phase clock gate of the AHB-Lite slave now takes its
enable from the address phase itself: synthesis had routed the core's response error, a
crossing, onto that gate, and the fabric clock missed by 1.09 ns. The two forms are
logically the same.

Reference model
---------------

``model/c2c_mbist.py`` gives the macro's physical map from the datasheet's scrambling, the
two backgrounds, the 12,288 operations with their edges, a macro with the eight fault
classes and the registers after a run. ``make model-tests`` passed 81 tests in 8.4 s, 44 of
them new. The checkerboard test fails on the old pattern of review case 14 in the column
direction, and the vertical coupling fault is missed by the solid half and found in element
7. ``tests/cases/mbist_faults.hex``, written by ``model/make_cases.py``, gives the bench one
case per class:

.. list-table::
   :header-rows: 1

   * - class
     - macro
     - address
     - bit
     - MBIST
     - MBIST_FAIL
     - element
   * - stuck-at 0
     - 0
     - 0x1F3
     - 45
     - 0x0000010E
     - 0x2D01F320
     - 2
   * - stuck-at 1
     - 1
     - 0x006
     - 3
     - 0x0000020E
     - 0x03000611
     - 1
   * - transition up
     - 2
     - 0x12B
     - 17
     - 0x0000040E
     - 0x11012B22
     - 2
   * - transition down
     - 3
     - 0x0A4
     - 58
     - 0x0000080E
     - 0x3A00A433
     - 3
   * - address (0x1D2 reaches 0x0C5)
     - 4
     - 0x1D2
     - 0
     - 0x0000100E
     - 0x0001D214
     - 1
   * - horizontal coupling
     - 5
     - 0x15C
     - 36
     - 0x0000200E
     - 0x24015C25
     - 2
   * - vertical coupling
     - 6
     - 0x087
     - 9
     - 0x0000400E
     - 0x09008776
     - 7
   * - mask
     - 7
     - every word
     - 50
     - 0x0000800E
     - 0x320000C7
     - 12

Testbench
---------

The bench's SRAM model (``tb/sram_model.sv``), written from the macro's datasheet, replaces
the kit's model in every function check of sign-off. It asserts the two-cycle guard of
review case 11 on its own pins in every cycle of every run once the first reset has acted,
takes the fault classes from a package that the bench writes, and records each run's pin
timing, which the bench holds to the plan's table. The twelve runs took 25.2 s together
(``rtl_simulation_s``), under the 40 s of sign-off's rule, with existing tests merged into
comma lists to make room for ``mbist`` (0.44 s) and ``mbist_faults,mbist_rules`` (7.09 s).

``mbist`` prints ``FIGURE mbist_cycles 12304``, counted from the completion of the start
write on AHB-Lite to the completion of the first read that shows done. The bench holds it
between 12,296 and 12,342: the run is 12,298 cycles at the register file, both answers come
back through the acknowledge synchronizer, whose phase can differ by up to one ``hclk``
cycle (1.88 ``clk`` cycles), and the last busy read and the done read take at most 22
``hclk`` cycles between them. ``mbist_start_ns`` and ``mbist_end_ns`` are 309 and 105,269,
the window of the memory test's power case.

``signoff run --only lock,design,bench,coverage,mutants`` on the bench's branch passed, with
99.65% of lines and 99.04% of branches and 27 of 30 and 16 of 20 mutants caught. Two
survivors in the new units were closed by new tests in ``mbist_faults``: the collar's
checkerboard address bit stuck at 1 (the vertical coupling fault in all eight macros at
once) and its failing-byte detection stuck at 0 (a stuck-at-1 cell in each byte of each
macro, each run stopped by a core reset). One survivor remains in the new units, the
controller gate's ``!core_rst_n`` term inverted, which matters only to a simulation that
starts in reset without a falling reset edge, since the asynchronous reset still clears the
registers. The gate-level runs passed 24 of 24 on the synthesized and a final netlist.

Each new check was seen to fail on a scratch copy of the RTL or of the bench, never
committed: A_BIST_EN falling a cycle early fired the SRAM model's guard check; a ready bit
that ignores the output row in progress, busy or the start rule, CTRL.enable taken during a
run, fail flags without reset and a lowest failing bit off by one each failed their runs;
flipped expectations fired every other new check, and a changed, truncated or missing fault
file failed the run. The "A_BIST_EN unknown" check cannot fire in two-state simulation, and
the functional-enable hold is a safeguard that an exact ready bit hides, so neither was seen
to fail.

Not checked
-----------

The exact cycles of busy and done at the register are bounded only to one read's duration by
the bench; the exact run timing is checked at the SRAM pins. The rise of MBIST.ready is
resolved by the start sweep to about one read and start pair, not to one cycle: three starts
were refused and the fourth taken 11.5 to 24.5 cycles after the datapath's last SRAM access
or output beat. The core and fabric resets "in the first cycle of a run" landed 4.255 ns
after the start edge, placed by the repeating phase of the two clocks.
