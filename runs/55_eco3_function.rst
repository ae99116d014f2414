Function checks of ECO 3
========================

ECO 3 makes release 5.3. A copy that is not the chain head drops its kept counts and any held
west count on its own first beat of a swath's first output row, and, while it is armed, in the
cycle in which its west port register holds a row-sync with row start and swath start (design
plan, section Release 5.3). ID reads 0xC2C00504. Release 5.2's RTL, testbench, model and tests
stay as they are in main, and ``make eco-sources`` applies ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/bench.patch`` in that order to a copy of them in
``build/colusa_c2c_eco3/src``. This record covers the bench patch, its mutants and sign-off's
function checks of the patched copy.

The RTL patch keeps release 5.2's terms of the cascade and overrides them where the drop acts.
``hold_taken`` and ``take_oldest_taken`` take the place of ``hold`` and ``take_oldest`` in the
held count's and the oldest count's loads, and the drop joins the kept counter's and the held
flag's next states, the five clock-gate enables, ``east_count_valid`` and ``set_chain``. The
figures below are from that form, on main at a8095f7. The runs started on 08cb757 with the same
ECO files not yet committed, and a8095f7 committed them unchanged while the runs went on. ``git
status --short`` then listed ``M doc/design_review.rst``, ``M doc/interface.rst``, ``M
doc/plan.rst``, ``M eco/eco.mk`` (a new layer check only), ``?? runs/55_eco3_function.rst``
and ``?? scripts/gds_layers.py``. The patched copy was made once before the runs, and its
``sources.sha256`` matched the tree at the end. Every run used 4 threads.

The same checks passed on the earlier form of the RTL patch, which read ``kept_now`` and
``held_now`` in every term. That form gave 99.660% of lines (880 of 883), 99.063% of branches
(317 of 320), mutants 29 of 30 and 17 of 20, and six of the seven fault patches caught.

Testbench
---------

``ID_VALUE`` is 0xC2C00504. The drop term is combinational from ``row_first_beat`` and
``row_swath_first``, one cycle before the difference port registers show the row's first beat,
so the bench learns of the copy's own drop one cycle after it. The bench's chain model therefore
judges the cycle before the bench's own cycle count, where release 5.2's judged the cycle after
it. It reads
the west pins from a four-cycle history, two cycles back, which is what the west port register
holds in the judged cycle, and the east count it predicts is due in the current cycle. In that
cycle the model first keeps the local counts that became final in the cycle before, then drops
every kept count and any held count when the copy's first beat of a swath's first output row
follows or when the west row-sync two cycles back has bits 1 and 0 set, and only then judges or
holds an arrival. A local count that becomes final in the drop's cycle is kept after it. The
bench sets its chain mode only on a copy that has been enabled since its last core reset, so
the model takes the copy as armed. A drop sets no flag in the model.

Three parts of release 5.2's stimulus change:

* The late neighbour sends each row's west count 76 cycles (one row time) after a lockstep
  neighbour would, 78 cycles after the local row's last beat. Release 5.2's sent the count of
  a row at the end of the next local row, so a swath's last count came at the end of the next
  swath's first output row, which the drop removes.
* Random values on the west row-sync never carry row start and swath start together, since
  from release 5.3 that value drops counts. It is used by run ``chain`` with the late
  neighbour and by the random runs.
* A west count scheduled into a cycle that already has one moves to the next free cycle. In run
  ``chain`` the late neighbour's last count and the first count with a shifted tag can meet
  in one cycle.

Every check of release 5.2's bench stays. The new run ``swath_drop`` follows ``chain`` and
``clamped`` in the same simulation, because the run list holds twelve runs, and
``eco/design_json.py`` changes ``+test=chain,clamped`` to ``+test=chain,clamped,swath_drop``
in the patched copy's ``design.json``. It stops when release 5.2's list has no such run. The
run sends six swaths of 136 or 140 rows at the full rate with CTRL.tracking set. Its parts
follow, each with the STATUS read that ends it. Every east count of the run is compared with
the model in its cycle, so a dropped count that showed at the east port, or a first row summed
with a stale count, fails at once. A stimulus check after each part requires the model to have
seen the drop that the part is about.

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - check
   * - nothing kept or held
     - a lockstep swath, then the next swath's first row
     - drop with no count kept or held; STATUS 0 after three rows
   * - two kept counts
     - the neighbour sends no count for the last two rows (tags 3 and 0) of the second swath
     - the third swath's start drops both; its first row is summed with its own count; STATUS 0
   * - the row's failing case
     - the neighbour sends no count for the last row (tag 0) of the third swath
     - the fourth swath's first row, tag 0, is summed with its own local count and not with the
       stale one; STATUS 0; no count of the first four swaths passed on unmatched
   * - an armed copy that idles through a swath
     - after the fourth swath, again ending on a kept count of tag 0, CTRL.enable is cleared and
       set, then rows 1 to 6 of a swath come without the word with ``pix_sof`` and are dropped,
       while the neighbour sends a swath start and four rows of counts, tags 0 to 3
     - drop at the row-sync with one count kept; the count of tag 0 is passed on as it came,
       after 16 cycles, like the other three; 192 words dropped; STATUS 0x3 (framing, chain)
   * - a held count's sixteenth cycle
     - a west count with nothing kept, and a swath-start row-sync 16 cycles after it
     - drop in the held count's sixteenth cycle; the count never shows at the east port; STATUS 0
   * - a held count at a swath's start
     - late neighbour; a stray count of tag 3 placed from the first swath's latency about eight
       cycles before the fifth swath's first beat
     - the copy's own drop takes it after 4 or more cycles held; it never shows; STATUS 0
   * - the late neighbour's last count
     - the sixth swath's input follows the fifth's with no gap
     - the fifth swath's last count, one row after its last row, is summed; the sixth swath's
       start finds nothing kept; no count passed on unmatched; STATUS 0
   * - a local count becoming final
     - a swath-start row-sync at the end of the sixth swath's fourth row, with the third row's
       count kept and waiting for its late west count
     - drop in the final cycle of the fourth row's count with one count kept; the fourth row's
       count is kept after it; the third row's west count is passed on; STATUS 0x2
   * - a west count's arrival
     - a swath-start row-sync in the cycle of the seventh row's late west count, with two
       counts kept
     - both dropped, the arrival held and passed on after 16 cycles; STATUS 0x2
   * - end
     - drain
     - 58 output rows checked

The run prints the drops it saw and the latency from a first row's input to its first beat::

   swath_drop: 7 drops at the copy's own first beat, 11 at a west row-sync; first rows start 17 cycles after their input

The counts include the swath start of run ``chain`` in the same simulation. The latency
follows the bank frame's phase at the swath's start: 16 cycles in a run of ``swath_drop``
alone, 17 cycles after ``chain`` and ``clamped`` in Verilator and 18 in the simulator. The
stray count's window of 16 cycles absorbs the difference.

Sign-off's function checks
--------------------------

``make eco-function THREADS=4`` (``signoff run signoff/colusa_c2c_eco3.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_eco3``) ran in 6 minutes
36 seconds. Other runs shared the machine, with a load average of 5 to 9 on 15 cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 393 s
   figures: bench_row_cycles=76 bench_mbist_start_ns=309 bench_mbist_end_ns=92869 bench_mbist_cycles=12307
   SIGNOFF PARTIAL colusa_c2c_eco3 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.2 (run record "Release 5.2")
     - release 5.3, ``make eco-function``
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - cycles a row on the workload
     - 76
     - 76
   * - lines covered
     - 99.659% (878 of 881)
     - 99.662% (884 of 887)
   * - branches covered
     - 99.057% (315 of 318)
     - 99.074% (321 of 324)
   * - mutants caught, all
     - 29 of 30, 3 proved equivalent, 1 set aside
     - 29 of 30, 3 proved equivalent, 1 set aside
   * - mutants caught, control logic
     - 16 of 20, 2 proved equivalent
     - 16 of 20, 2 proved equivalent
   * - wall time of the twelve runs (``rtl_simulation_s``)
     - 17.0 s
     - 24.4 s, against the limit of 40 s
   * - run ``chain,clamped``, and ``chain,clamped,swath_drop`` in release 5.3
     - 1.34 s, 636 µs simulated
     - 3.0 s, 1.11 ms simulated

The uncovered lines and branches are release 5.2's (the slave's and the memory test
controller's ``default`` arms and the ``test_mode`` arm of the reset synchronizer), so the six
lines and six branches that the patch adds are all reached. Run ``swath_drop`` adds about 0.5
ms of simulated time to its simulation, whose watchdog is at 4 ms. The wall time of the runs
follows the machine's load.

The draw holds two mutants in the lines that the patch changes, both caught: 10, ``matched``
stuck at 1 in ``set_chain``, by ``pitch_limits,ahb``, and 23, ``matched || overflow`` stuck at
0 in the oldest gate's enable, by ``chain,clamped,swath_drop``. The survivors are release 5.2's
five under the same numbers: 25 and 103 (the row sequencer's ``params_valid`` and
``rows_load`` never reset), 90 (a window compare), 102 (the memory test's run gate) and 110 (a
bank's ``read_center`` stuck at 1). Mutants 93, 94 and 111 count as caught because their runs
hung and were stopped, where release 5.2's draw caught them with an error. The design and the
draw were not changed.

Mutants of the drop
-------------------

Seven fault patches in ``eco/faults`` plant the drop's own mutants in a copy of the patched
sources. ``make eco-faults`` plants each in a scratch copy, runs ``+test=swath_drop`` with the
simulator, and requires the copy without a fault to pass the same run. A clock-gate mutant
gives the gate release 5.2's enable term, without the drop. ``make eco-faults THREADS=4`` ran in
19 seconds and ended with ``make: *** [eco/bench.mk:14: eco-faults] Error 1``, because the
newest gate's mutant survives. Every first failure below is the one that the earlier form of
the RTL patch gave.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by the part
     - first failure
   * - the drop taken from the input's swath start (``swath_start``, the word with ``pix_sof``)
     - the late neighbour's last count, where the sixth swath's input starts during the
       fifth swath's output
     - ``east count: valid 1 tag 3 count 544, expected tag 3 count 710``
   * - no drop on the west row-sync
     - the idle copy
     - ``east_count_valid high with no count due (tag 0 count 665)``
   * - ``u_held_gate`` on release 5.2's hold term
     - a west count's arrival
     - ``east count: valid 1 tag 3 count 2536, expected tag 2 count 2564`` (the stray count
       still in the held register)
   * - ``u_age_gate`` on release 5.2's term
     - a west count's arrival (the age is not cleared, so the held count times out early)
     - ``east_count_valid high with no count due (tag 2 count 2564)``
   * - ``u_oldest_gate`` on release 5.2's term
     - a local count becoming final (the stale count stays in the oldest register)
     - ``east count: valid 1 tag 2 count 1503, expected tag 2 count 1341``
   * - ``u_east_gate`` on release 5.2's judge term
     - a held count's sixteenth cycle (the east count changes without a pulse)
     - ``east count 344 tag 1 between pulses, the last pulse sent 2174 tag 3``
   * - ``u_newest_gate`` on release 5.2's term
     - none; it survives
     - ``FAIL eco-faults newest_gate_undropped survived +test=swath_drop``

The newest count register is read only while two counts are kept, and each time it was loaded
by the store that made the second. The mutant's extra load, in a drop's cycle in which a local
count becomes final, leaves one count kept and is overwritten before it is read. The
equivalence check proved the mutant's ``c2c_cascade``, synthesized, equal at its outputs to the
patched ``c2c_cascade``, synthesized the same way, from a core reset with ``scan_en`` at 0 and
the registers free (EQUIVALENT, in 16 seconds). The same check on the oldest gate's mutant
answered NOT-EQUIVALENT. No test can catch the newest gate's mutant, and it stays listed, so
``make eco-faults`` fails on it.

Sign-off's ``faults`` check takes the other six as ``[[fault]]`` entries in
``signoff/colusa_c2c_eco3.toml``. Each is built by applying its patch in the copy's
``build/colusa_c2c_eco3/src`` and must fail ``bench:run/test=chain,clamped,swath_drop``. A
scratch copy of the configuration with those entries passed in 6 minutes 8 seconds (``signoff
run ... --only faults -j 4 --out build/signoff/faults_eco3_try2``)::

   PASS  faults       6 of 6 items passed, 368 s

.. list-table::
   :header-rows: 1

   * - fault
     - errors in ``chain,clamped,swath_drop`` (Verilator)
   * - ``eco3_drop_from_input_swath_start``
     - 3
   * - ``eco3_no_drop_on_west_row_sync``
     - 15
   * - ``eco3_held_gate_undropped``
     - 1
   * - ``eco3_age_gate_undropped``
     - 2
   * - ``eco3_oldest_gate_undropped``
     - 2
   * - ``eco3_east_gate_undropped``
     - 9,920

The committed configuration holds the same six entries. With the newest gate's mutant added as
a seventh, a second scratch copy failed in 5 minutes 37 seconds (``--out
build/signoff/faults_eco3_try3``), as it did on the earlier form::

   FAIL  faults       6 of 7 items passed, 336 s
           fail eco3_newest_gate_undropped: no item of bench:run/test=chain,clamped,swath_drop went from pass to fail; ...

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - first failures
   * - release 5.2's RTL with the patched bench, all twelve runs, simulator
     - 11 of 12 runs fail on ``ID read c2c00404``, all but ``mbist``, which reads no ID
   * - release 5.2's RTL with ID revision 5 only, the patched bench, all twelve runs, simulator
     - only ``chain,clamped,swath_drop`` fails, in ``swath_drop`` from the third swath on:
       ``east count: valid 1 tag 0 count 3302, expected tag 0 count 3193``, ``STATUS 0000000a
       after the start of a swath with two counts kept from the swath before``, the same after
       the row's failing case, the idle copy's counts and the held counts at a swath start
       sent with ``east_count_valid high with no count due``, 42 errors
   * - the fault patches above
     - see the table above
   * - a run list without ``+test=chain,clamped``
     - ``eco/design_json.py`` stops with ``release 5.2's run list has no single
       '+test=chain,clamped' run``

The other eleven runs pass on release 5.2's RTL with revision 5, which shows that the changed
late neighbour, noise and schedule keep release 5.2's checks where no count is kept or held at a
swath start. Both sets of twelve runs on release 5.2's RTL were made again for this record (68
seconds for the 24 simulations) and gave the same errors as before. The run list without
``+test=chain,clamped`` does not depend on the RTL and was not run again.

Other runs
----------

The simulator ran the twelve runs of the patched copy's list on the patched RTL and passed all
of them in 41 seconds.

Open
----

The newest gate's mutant survives and is proved equivalent, as above. The stray count at the
fifth swath's start rests on the first swath's latency from a first row's input to its first
beat, and a stimulus check fails the run if the copy's own drop does not find it held. No
part puts an arrival, a held count's sixteenth cycle or a final local count in the cycle of the
copy's own drop. Those cases are made with the row-sync drop, whose cycle the bench sets, and
the gates see one drop term whichever way it is raised. Three control mutants of release 5.2's
logic are caught only by a hung run, as above.

Not run here: sign-off's gate-level runs on the ECO's final netlist and the rest of sign-off on
the patched design. The lockstep comparison with release 5.2's RTL and the row simulation are
in the run record "Row and lockstep of ECO 3".
