Function checks of ECO 2
========================

ECO 2 makes release 2.1. STATUS bit 3, clamped, is set in the core cycle in which the
correction register takes a step that the one-row limit cuts, and ID reads 0xC2C00404
(revision 4). Release 2.0's RTL, testbench, model and tests stay as they are, and
``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/model.patch`` are applied in that order to
a copy of them, which ``make eco-sources`` builds in ``build/colusa_c2c_eco2/src``. The RTL
patch was compared with the flag's description in the interface document and was not
changed. Its set term is the finished row's
step, with CTRL.tracking at 1, outside the set-up of a first center row, and with the
stepped value beyond -32 or +32. The stepped value is 9 bits wide and the step magnitude
saturates at 127, so a cut step of any size is seen.

Reference model
---------------

The model's output rows carry ``clamped``, set when tracking is on and C - q lies outside
-32 to +32, and ``status_after`` gives one core cycle of STATUS, in which a set wins over a
clear. Five spec checks cover a cut step each way, steps that land on exactly -32 and +32,
tracking off, a first row after a swath that ended with a cut step, and the clears. Six
wrong variants are each caught by one of them: the flag at the limit itself, the flag one
way only, the flag with tracking off, a set-up that takes the old swath's last step, a
clear that wins over a set, and a clear of bit 2 that also takes bit 3.
``make eco-model-tests`` passed 92 tests in 8.3 s, release 2.0's 81 and the 11 new ones.

Testbench
---------

``ID_VALUE`` is 0xC2C00404. Every STATUS read is checked against a history of bit 3 as for
bits 0 to 2, and bits 31 to 4 must read zero. The bench's model marks a row whose step the
limit cuts and sets the flag's history at the row's last beat. The RTL sets it two core
cycles later, which the four-cycle read window of STATUS absorbs. The release 2.0 checks
that compare STATUS whole, in runs ``chain`` and ``framing``, now expect bit 3 as the model
holds it. In run ``framing`` the swath cut by CTRL.enable has cut steps, so that check now
expects 0x0000000C where release 2.0 expects 0x00000004.

The new run ``clamped`` follows ``chain`` in the same simulation, since the run list already
holds twelve runs. ``eco/design_json.py`` makes that one change, ``+test=chain`` to
``+test=chain,clamped``, in the patched copy's ``design.json`` and stops when release 2.0's
list has no such run. Run ``clamped`` has these parts.

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - check
   * - walks to the limits
     - periodic image with a true pitch of 20 rows, PITCH 688 and then 592, GAIN 12, so C
       walks in steps of one to three
     - after the row whose step lands on exactly -32 (and +32), STATUS.clamped reads 0,
       after the next row, whose step the limit cuts, it reads 1; both reads are taken before
       the following row's step
   * - step cycle
     - random image at GAIN 0, a cut step in 58 of 60 rows; in each such row one access with
       its address phase at a chosen ``hclk`` edge around the row's end
     - see below
   * - clears
     - after the last cut step
     - STATUS reads 0x00000008, a write of 0x7 leaves 0x00000008, a write of 0xFFFFFFF8
       leaves 0
   * - first center row's set-up
     - a swath after one whose last step left C at the limit, so that C and the held step
       magnitude still point past it at the set-up
     - STATUS.clamped reads 0 after the first beat and before the first row's step, and 1
       after that step
   * - fabric reset
     - after a cut step, with pixel traffic running and a CORRECTION read in flight
     - a STATUS read in the first ``hclk`` cycle after the reset is taken there and returns
       the flag set, before the next row's step
   * - core reset
     - in mid-row with the flag set and a STATUS read in flight
     - ID reads 0xC2C00404 during the reset, a STATUS read in the first ``hclk`` cycle after
       it gets ERROR, then STATUS and CORRECTION read 0
   * - tracking off
     - random image at GAIN 0, CTRL.tracking 0, five rows whose steps would all be cut
     - STATUS.clamped stays 0

The step cycle is checked at the ports. In zero-delay simulation the core takes an access at
the ``clk`` edge that follows from the offset of its address phase from the row's last beat
alone, when the request line has been quiet. A CORRECTION read taken in the step's cycle
returns the old C and one taken a cycle later the new C. A STATUS read after a clear returns
0 and then 1 at the same edge when the flag is set in the step's cycle, and a clearing write
followed by a read leaves the flag set up to the same edge when the set wins. The bench
bisects the offset for each of the three kinds of access, and then requires every bracket to
be narrower than half a ``clk`` cycle, the three to overlap, and one clearing write to have
been taken in the step's own cycle. Offsets are counted from the falling ``clk`` edge at
which the bench samples the row's last beat.

.. code-block:: text

   sweep: 60 output rows, 2 of them without a cut step and no probe
   CORRECTION read: 13 probes, before the step up to -20.92 ns after the row's last beat, after it from -19.56 ns
   STATUS read: 21 probes, before the step up to -21.60 ns after the row's last beat, after it from -20.24 ns
   clearing write: 24 probes, before the step up to -20.68 ns after the row's last beat, after it from -19.80 ns
   a clearing write -20.68 ns after the row's last beat, taken in the step's cycle, left STATUS.clamped set

All three change between -20.68 and -20.24 ns. A flag one cycle late or early, or a clear
that wins, moves its bracket by 8.51 ns.

Sign-off's function checks
--------------------------

``make eco-function THREADS=4`` (``signoff run signoff/colusa_c2c_eco2.toml --only
lock,design,bench,coverage,mutants -j 4``) ran three times. The first run had a bench that
differed from commit 1c22baf in one message only, and the second and third ran on commit
1c22baf, the third in 9 minutes 55 seconds. Main's ``make function THREADS=4`` ran on the
same commit between them. Other work loaded the machine throughout (load average 5 to 8 on
15 cores). The third run::

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  bench        16 of 16 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 592 s
   SIGNOFF PARTIAL colusa_c2c_eco2 (not signed off): 4 passed; not applicable: lock; ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, main's ``make function``
     - release 2.1, ``make eco-function``, runs 1, 2 and 3
   * - bench runs passed
     - 12 of 12
     - 12 of 12 in each run
   * - cycles a row on the workload
     - 76
     - 76
   * - lines covered
     - 99.65% (861 of 864)
     - 99.65% (861 of 864)
   * - branches covered
     - 99.04% (308 of 311)
     - 99.04% (308 of 311)
   * - mutants caught, all
     - 27 of 30, 3 proved equivalent
     - 27 of 30 in run 1, 26 of 30 in runs 2 and 3 (mutant 19, below)
   * - mutants caught, control logic
     - 16 of 20, 2 proved equivalent
     - 16 of 20, 2 proved equivalent
   * - simulated time of the twelve runs (``rtl_simulation_s``)
     - 30.6 s
     - 19.9, 34.0 and 30.9 s
   * - run ``chain``, and ``chain,clamped`` in release 2.1
     - 0.65 s
     - 1.46, 2.83 and 2.25 s

The uncovered lines and branches are release 2.0's: the slave's and the memory test
controller's ``default`` arms and the ``test_mode`` arm of the reset synchronizer. The
patch adds no coverage point of its own. Its set term is a continuous assignment without a
condition, and the status update and its clear, which the tests reach both ways, were
already points. The simulated time follows the machine's load, and run ``clamped`` adds one
to two seconds to the twelve runs, against the limit of 40.

Mutants
-------

The draw is release 2.0's, and none of its 54 mutants, the replacements for proved ones
included, lies in the patch's lines. The flag's logic is therefore judged by the bad inputs
below and not by the draw. Release 2.0's seven survivors survive in every run, with the
arguments of the `function checks of ECO 1 <20_eco_function.rst>`_ and of the `memory test
function checks <25_memory_test_function.rst>`_. Mutant 19, ``forward_difference[4]`` stuck
at 0 in ``forward_difference < 0`` in lane 3, changes nothing, since a signed comparison with zero
reads only the sign bit. Main's runs and the ECO's first run proved it equivalent (main's
proof found no latches and closed by combinational equivalence). In the ECO's second run
its proof left an empty log and no answer within its CPU limit of 20 s, and in the third
the proof held latches and reached its limit of eight frames without an answer, so it
counts as a survivor. 26 of
30 still meets the bar of 85%. The design and the draw were not changed.

Seen to fail
------------

Each new check was seen to fail on a bad input, a scratch copy of the patched sources with
one change, never committed. The runs used the simulator with run ``chain,clamped`` unless
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - bad input
     - first failures
   * - release 2.0's RTL with the patched bench, all twelve runs
     - 11 of 12 runs fail, all but ``mbist``, which reads neither ID nor a set flag;
       ``ID read c2c00304``, STATUS reads without bit 3 against the history, ``STATUS
       00000004 while the sender was held off, expected ... (0000000c)`` in ``framing``, and
       the walks' reads after the first cut step
   * - ID revision 3 only
     - ``ID read c2c00304``
   * - the flag set on every step
     - ``STATUS 00000008 after a lockstep neighbour, expected 00000000`` (run ``chain``)
   * - the flag registered, one cycle after the step
     - ``the step, STATUS.clamped and its clear do not change at one clk edge (before up to
       -12.12 ns, after from -20.24 ns)``
   * - a clear that wins over a set in one cycle
     - the same check, ``after from -28.36 ns``, and ``no clearing write was taken in the
       cycle of the step``
   * - ``>=`` and ``<=`` for ``>`` and ``<``
     - ``STATUS 00000008 after output row 21 of swath 3, whose step landed on -32``, and the
       same for +32 in swath 4
   * - the upper or the lower limit only
     - ``STATUS 00000000 after output row 22 of swath 3, whose step the limit cut at -32``,
       or the same for +32 in swath 4
   * - no tracking term
     - ``STATUS 00000008 after a swath with tracking off``
   * - ``(step_valid || first_trigger)`` for ``step_valid && !first_trigger``
     - ``STATUS 00000008 after the set-up of a swath's first center row``
   * - bit 3 without the core reset
     - ``read of 010 returned 00000008, the test expected 00000000`` after the core reset
   * - bit 3 cleared by the fabric reset
     - ``STATUS 00000000 in the first cycle after a fabric reset: STATUS.clamped was lost``
   * - a write of 1 to bit 2 also clears bit 3
     - ``read of 010 returned 00000000, the test expected 00000008``
   * - bit 3 also read at bit 4
     - ``read of 010 returned 00000018, the test expected 00000008``
   * - ``step_valid && cfg_track && ...``, the set-up term dropped
     - passes; see Open

The six wrong variants of the model above are its bad inputs. A run list without
``+test=chain`` made ``eco/design_json.py`` stop with ``release 2.0's run list has no single
'+test=chain' run``.

Other runs
----------

The simulator ran the twelve runs on the patched RTL and passed all of them, with the same
sweep figures as Verilator. The patched sources were synthesized with release 2.0's script
(``make eco-synth``, 26,014 cells, 5,273 flip-flops), and the bench ran on that netlist with
the kit's cell models and the bench's SRAM model in the simulator. All twelve runs passed
from an unknown start, and ``chain,clamped`` passed from two random starts and from all ones,
with the same sweep figures. These runs are not sign-off's gate-level check, which needs the
ECO's final netlist.

Open
----

The step and the set-up of a first center row cannot meet, so the case of a step in the
set-up's cycle, which the interface document lists, has no test. A row's step comes in its tail frames, while the set-up
waits for the idle frame and for the new swath's row 127, whose write must wait until the
old swath's last center row has read the line buffer. A scratch copy that counted both
signals over seven runs (``workload``, ``swath_switch``, ``convergence,cases``,
``pitch_limits,ahb``, ``framing`` and ``random`` with seeds 1 and 3) saw no such cycle, and
the nearest set-up came 8,060 cycles after a step. The ``!first_trigger`` term of the set
term is therefore redundant in every reachable state, and the bad input without it passes.
The bench checks the nearest reachable case instead, the set-up right after a swath whose
last step was cut.

The sweep rests on zero-delay simulation, in which the synchronizers resolve the same way
for every access with the same offset. It shows that the flag and C change at one edge and
that the set wins, not how the crossing resolves in silicon.

Not run: sign-off's gate-level runs, equivalence, the ECO's synthesis checks, layout and the
rest of sign-off on the patched design. ``signoff/colusa_c2c_eco2.toml`` needed no change
for the function checks.
