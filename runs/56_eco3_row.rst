Row and lockstep of ECO 3
=========================

Release 5.3 drops every kept count and any held west count at a swath's start (interface
document, section Cascade). The reference model, the row simulation and a lockstep comparison
with release 5.2 were extended for it and run on the patched copy of the sources in
``build/colusa_c2c_eco3/src``, which ``make eco-sources`` makes from ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/bench.patch``. The RTL patch keeps release 5.2's terms of the
cascade and overrides them where the drop acts (run record "Function checks of ECO 3").

The figures below are from main at a8095f7. The runs started on 08cb757 with the same ECO files
not yet committed, and a8095f7 committed them unchanged while the runs went on. ``git status
--short`` then listed ``M doc/design_review.rst``, ``M doc/interface.rst``, ``M
doc/plan.rst``, ``M eco/eco.mk``, ``?? runs/55_eco3_function.rst`` and ``??
scripts/gds_layers.py``. The copy was made once before the runs and not rebuilt. The row
simulation and the lockstep comparison ran with ``BUILD`` set to a scratch folder, so that
their logs stay out of release 5.2's build folder. Every run used 4 threads.

The same runs passed on the earlier form of the RTL patch, which read ``kept_now`` and
``held_now`` in every term, in a copy made on 88f185c before ``eco/bench.patch`` existed. The
model tests gave 107 passed, the five row runs passed with the same counts as below, and the
lockstep comparison passed in 67 seconds with the bench's own verdict FAIL in 11 runs, since
that copy's bench was release 5.2's.

Reference model
---------------

``eco/model.patch`` gives the model the count chain at the level of the row: a copy's kept counts,
its held west count, the judgement, STATUS.chain and the drop (``chain_cycle``), and a row of
copies in which a count reaches the neighbour's west port register one cycle after it is sent
(``ChainRow``). Its tests run eight copies over two swaths, in lockstep, with copy 3 reset in
the middle of the first swath and in its last row (the row's failing case), and with copy 4
enabled before the first output row and idle through that swath, and check the rule that the
row simulation applies. Single-copy tests cover the idle copy that drops on the west row-sync, no drop on a row start
that is not a swath start, no flag on a drop, and an arrival, a held count's sixteenth cycle and
a final count in the drop's cycle. Four wrong variants were added to the list that every check
set must reject: no drop, no drop on the west row-sync, a drop that sets STATUS.chain, and the
drop taken after the cycle's own events.

.. code-block:: text

   make eco-model-tests
   107 passed in 11.01s

With ``swath_drop`` returning false in a scratch copy, 7 checks failed, among them::

   AssertionError: swath 1 row 0: 982, the whole row has 1075

which is the count of tag 0 kept from the swath before, summed into the new row 0 with
STATUS.chain clear. That check does not depend on the RTL and was not made again. The model
tests read ``doc/interface.rst`` for the kernel table, and the first run failed 21 tests on a
copy without it, 17 of them also without the patch, so ``make eco-sources`` now copies it.

Row simulation
--------------

``sim/row`` reads the RTL from the design description that ``ROW_DESIGN`` names
(``design.json`` by default), with the SRAM model beside it. The bench reads ID from every copy
in the first swath's fill and follows release 5.3's chain, with the drop, when the revision is
5 or more. Its model sees a copy's first beat at the ports one cycle after the cycle in which
the RTL drops, so it drops one cycle late, and it reports an error should that cycle have held
an arrival, a judgement or a final count, which it cannot follow. The runs with ``+row_rule``
judge the east end row by row. A count lost while a copy is out of the chain is missing and
allowed. A wrong count is allowed only if some copy had set STATUS.chain, by the cascade rules
that the bench checks cycle by cycle and against STATUS, before the count left. From the first
output row of the swath in which the reset or late copy runs again every count must be present
and right.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - patched RTL
     - release 5.2's RTL
   * - ``swaths``
     - the lockstep swath (33 output rows) and a second swath (13)
     - PASS, 33 and 13 rows right, no STATUS.chain, no count dropped
     - PASS
   * - ``reset_no_rearm``
     - copy 3 reset 30 cycles into output row 8, no re-arm
     - PASS, 13 of 13 rows of the new swath right, one drop in each of copies 4 to 7
     - FAIL, 13 errors, 0 of 13 rows right
   * - ``reset_last_row``
     - the same in the last row (20) of a 21-row swath, tag 0
     - PASS, one count of tag 0 dropped in each of copies 4 to 7
     - FAIL, 13 errors, row 0 wrong with STATUS.chain clear
   * - ``late_enable``
     - copy 4 enabled after input row 140 of the first swath, idle through it
     - PASS, 13 of 13 rows right, one drop in each of copies 5 to 7
     - FAIL, 13 errors
   * - ``reset``
     - release 5.2's reset run with the re-arm
     - PASS
     - PASS

``make row-sim-eco THREADS=4`` ran the five runs in 39 s, on the copy's ``design.json``
(``ROW_DESIGN`` names another):

.. code-block:: text

   PASS row swaths rtl ID c2c00504, east end counts agree in 33 of 33 rows, 13 of 13 rows of the second swath, a count every 76 cycles, chain latency up to 16 cycles, 8 s
   PASS row reset_no_rearm rtl ID c2c00504, east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 6 s
   PASS row reset_last_row rtl ID c2c00504, east end counts agree in 20 of 20 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 16 cycles, 6 s
   PASS row late_enable rtl ID c2c00504, east end counts agree in 13 of 13 rows of the swath after the idle one, a count every 76 cycles, chain latency up to 32 cycles, 6 s
   PASS row reset rtl ID c2c00504, east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 6 s

In the first swath of ``reset_no_rearm`` rows 8 and 9 have no count at the east end and rows 10
to 22 each leave with copy 3's stripe missing after STATUS.chain was set, as in release 5.2.
STATUS read 0 in every copy after the new swath's first east end count and at the end. The
runs on release 5.2's RTL do not depend on the RTL patch and were not made again. There the
same run printed::

   ERROR row: cycle 23051: east end: swath 1 row 0, cycle 21663: count 358, the whole row has 642, STATUS.chain set before it left

and ``reset_last_row`` printed the silent miscount that the run record "Row of eight" found::

   ERROR row: cycle 23162: east end: swath 1 row 0, cycle 21777: count 893, the whole row has 642, STATUS.chain clear in every copy
   FAIL row reset_last_row rtl 13 errors, east end counts agree in 20 of 20 rows before the reset, 0 of 13 rows of the new swath

Release 5.2's own runs, ``lockstep``, ``reset`` and ``reset_unarmed``, passed on release 5.2's
RTL as before, with the same cycles in their STATUS lines, since the ID is read after the
pixels have started.

The second swath of ``swaths`` starts with no count kept or held, so release 5.2 and 5.3 give
the same ports there. ``make row-sim-eco-netlist`` was therefore tried on release 5.2's final
netlist ``build/colusa_c2c/6_final.v``, zero-delay, with ``ROW_ECO_ID=c2c00404``, in 51 s:
``swaths`` and ``reset`` passed, and ``reset_no_rearm`` and ``late_enable`` failed with 13
errors each, as on release 5.2's RTL. ``sim/row lockstep netlist`` passed in 10 s. These
netlist runs were not made again, and the ECO's final netlist was not run here.

Lockstep with release 5.2
-------------------------

``scripts/lockstep --eco DESIGN`` (``make lockstep-eco``) simulates the patched RTL beside
release 5.2's RTL of the working tree, renamed ``release52_``, in the harness of
``tests/lockstep/colusa_c2c.sv`` with its comparison section replaced, on every run of the
patched copy's bench and on the stimulus bench at seeds 1 and 2. The patched copy's bench is the
harness, because it expects release 5.3's ID and chain and carries the runs at a swath start. Its
verdict is printed and not judged. Every output port is compared at each edge of ``clk`` and
``hclk`` as before, with two differences allowed and counted: ``ahb_hrdata`` of 0xC2C00504
against 0xC2C00404, and the chain's. The harness takes the drop's condition from release 5.2's
own cascade (not the chain head, and its own first beat of a swath's first row or, while armed, a
west port register with row start and swath start). When that cycle finds a kept or held count,
the east count ports are not compared until both copies keep and hold nothing and send the same
east count, and read data may then differ in bit 1, STATUS.chain. Any other difference stops the
run and fails the check.

``make lockstep-eco THREADS=4``, 91 s:

.. code-block:: text

   PASS lockstep_eco every port equal to release 5.2 in 1 of 14 runs, the others differing only where named (...), 1342804 clk and 629434 hclk cycles, the bench's own verdict FAIL in 0 runs

.. list-table::
   :header-rows: 1

   * - run
     - differs by
   * - ``test=mbist``
     - nothing
   * - ``workload``, ``resets,reset_sweep``, ``pitch_limits,ahb``, ``swath_switch``,
       ``convergence,cases``, ``framing``, ``random`` seeds 1 to 3, ``mbist_faults,mbist_rules``
     - the ID read only (19 to 864 samples)
   * - ``test=chain,clamped,swath_drop``
     - the ID read (168 samples), and from 864,198.75 ns the swath starts of run
       ``swath_drop`` with kept or held counts (10 cycles). The chains rejoined twice, and the
       east counts differed in 63,072 samples and STATUS.chain in 36
   * - ``stimulus seed=1``, ``seed=2``
     - swath starts with kept or held counts from 1,466.25 and 1,578.75 ns, since the bench drives
       random west row-syncs. The chains rejoined 62 and 58 times, and the east counts were
       apart in 113,395 and 135,996 samples

The patched bench passed all twelve runs in the harness. Its random west row-syncs never carry
row start and swath start together, so the chain run differs from release 5.2 only from the
third swath start of ``swath_drop``, the first with counts kept. With release 5.2's bench as
the harness, on the earlier form of the patch, a random row-sync with swath start had met a
kept count at 91,713.75 ns, and that bench reported ``STATUS 00000002 after a neighbour one row
late`` and 13 east count errors.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - what it gave
   * - release 5.2's RTL in ``reset_no_rearm``, ``reset_last_row`` and ``late_enable``
     - FAIL, 13 errors each, above
   * - a scratch copy of the patched RTL with the drop held at 0 (ID 0xC2C00504), made again
     - ``FAIL row reset_no_rearm rtl 73 errors``, first ``copy 4: east count valid 1 tag 0 count
       358, the cascade rules give valid 1 tag 0 count 440``, and ``FAIL row late_enable rtl 58
       errors``
   * - ``ROW_ID=c2c00504`` on release 5.2's RTL
     - ``ERROR row: cycle 502: ID c2c00404, the run is for c2c00504``
   * - ``ROW_DESIGN=/nonexistent/design.json``
     - ``FAIL row swaths rtl none no design description /nonexistent/design.json``
   * - ``sim/row lockstep rtl west_count_not_held`` through ``ROW_DESIGN``
     - on release 5.2's RTL ``FAIL ... 101 errors, east end counts agree in 0 of 33 rows``, as
       before. On the patched copy the fault now applies, since the patch keeps release 5.2's
       judge and hold terms, and gave ``FAIL row lockstep rtl west_count_not_held 101 errors,
       east end counts agree in 0 of 33 rows``. On the earlier form it did not apply
   * - ``scripts/lockstep --eco /nonexistent/design.json``
     - ``FAIL lockstep_eco none no design description /nonexistent/design.json``
   * - a scratch patch that drops on every row's first beat, ``--fault`` with ``stimulus seed=1``
       and ``test=workload``, made again on the present patch
     - ``lockstep: east_count_valid differs before the falling edge of hclk at 943730.900 ns: 0
       under test, 1 in release 5.2``, then ``PASS lockstep_eco_fault ... in 1 of 2 runs``, as
       on the earlier form
   * - the same patch with ``test=chain,clamped`` alone
     - ``lockstep: east_count differs before the falling edge of clk at 92857.500 ns: e4c under
       test, eeb in release 5.2``, then ``PASS lockstep_eco_fault ... in 1 of 1 runs``. On the
       earlier form, with release 5.2's bench, ``FAIL lockstep_eco_fault 0 no run found the
       fault``

In the stimulus run the scratch fault was found only after the chains had rejoined. While they
are apart the east count ports are not compared, so a fault of the chain in that time is
hidden. That is why ``test=chain,clamped`` under release 5.2's bench, whose noise kept the
chains apart, did not find it. The patched bench keeps them in step in ``chain`` and
``clamped``, so the fault shows there.

Not run
-------

The ECO's final netlist and a row simulation with timing were not run. The drop on
the west row-sync is taken in the row only with nothing to drop, since no copy in these runs idles
through a swath with a count kept from before. That case is covered by the model's tests and by
the patched bench's run ``swath_drop``.
The row bench ran once in Verilator (``reset_no_rearm`` on the earlier form of the patch, errors
0, 6 s after a 38 s build), with a behavioural stand-in for the kit's clock-gate cell, which is not committed.
The lockstep comparison was not run on netlists or in Verilator, and after a drop its tolerance
of bit 1 in read data applies to every register, not only STATUS. ``make ci`` was not run, and
the sign-off command's function checks are in the run record "Function checks of ECO 3".
