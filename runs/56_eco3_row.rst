Row and lockstep of ECO 3
=========================

Release 5.3 drops every kept count and any held west count at a swath's start (interface
document, section Cascade). The reference model, the row simulation and a lockstep comparison
with release 5.2 were extended for it and run on the patched copy of the sources, made by
``make eco-sources ECO_BUILD=build/colusa_c2c_eco3_row`` from ``eco/rtl.patch`` and
``eco/model.patch``. There was no ``eco/bench.patch`` yet, so the copy's testbench is release
5.2's. The tree was main at 88f185c with the ECO's files and the changes below not yet
committed. Every run used 4 threads.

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

   make eco-model-tests ECO_BUILD=build/colusa_c2c_eco3_row
   107 passed in 12.48s

With ``swath_drop`` returning false in a scratch copy, 7 checks failed, among them::

   AssertionError: swath 1 row 0: 982, the whole row has 1075

which is the count of tag 0 kept from the swath before, summed into the new row 0 with
STATUS.chain clear. The copy that ``make eco-sources`` writes holds no ``doc/interface.rst``,
which the model tests read for the kernel table, so ``make eco-model-tests`` first failed 21
tests, 17 of which fail in the same way without the patch. The file was then copied into
``build/colusa_c2c_eco3_row/src/doc`` by hand.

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

``make row-sim-eco BUILD=build/colusa_c2c_eco3_row ECO_BUILD=build/colusa_c2c_eco3_row`` ran the
five runs in 33 s, on the copy's ``design.json`` (``ROW_DESIGN`` names another):

.. code-block:: text

   PASS row swaths rtl ID c2c00504, east end counts agree in 33 of 33 rows, 13 of 13 rows of the second swath, a count every 76 cycles, chain latency up to 16 cycles, 5 s
   PASS row reset_no_rearm rtl ID c2c00504, east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 6 s
   PASS row reset_last_row rtl ID c2c00504, east end counts agree in 20 of 20 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 16 cycles, 5 s
   PASS row late_enable rtl ID c2c00504, east end counts agree in 13 of 13 rows of the swath after the idle one, a count every 76 cycles, chain latency up to 32 cycles, 4 s
   PASS row reset rtl ID c2c00504, east end counts agree in 8 of 8 rows before the reset, 13 of 13 rows of the new swath, a count every 76 cycles, chain latency up to 32 cycles, 6 s

In the first swath of ``reset_no_rearm`` rows 8 and 9 have no count at the east end and rows 10
to 22 each leave with copy 3's stripe missing after STATUS.chain was set, as in release 5.2.
STATUS read 0 in every copy after the new swath's first east end count and at the end. On
release 5.2's RTL the same run printed::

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
errors each, as on release 5.2's RTL. ``sim/row lockstep netlist`` passed in 10 s. The ECO's
final netlist did not exist and was not run.

Lockstep with release 5.2
-------------------------

``scripts/lockstep --eco DESIGN`` (``make lockstep-eco``) simulates the patched RTL beside
release 5.2's RTL of the working tree, renamed ``release52_``, in the harness of
``tests/lockstep/colusa_c2c.sv`` with its comparison section replaced, on every run of the
patched copy's bench and on the stimulus bench at seeds 1 and 2. The patched copy's bench is the
harness, because it is the one that expects release 5.3's ID and chain and will carry the runs
at a swath start. Until ``eco/bench.patch`` exists it is release 5.2's bench, which reports each
ID read as an error, so the bench's verdict is printed and not judged. Every output port is
compared at each edge of ``clk`` and ``hclk`` as before, with two differences allowed and
counted: ``ahb_hrdata`` of 0xC2C00504 against 0xC2C00404, and the chain's. The harness takes the
drop's condition from release 5.2's own cascade (not the chain head, and its own first beat of a
swath's first row or, while armed, a west port register with row start and swath start). When
that cycle finds a kept or held count, the east count ports are not compared until both copies
keep and hold nothing and send the same east count, and read data may then differ in bit 1,
STATUS.chain. Any other difference stops the run and fails the check.

``make lockstep-eco BUILD=build/colusa_c2c_eco3_row ECO_BUILD=build/colusa_c2c_eco3_row``, 67 s:

.. code-block:: text

   PASS lockstep_eco every port equal to release 5.2 in 1 of 14 runs, the others differing only where named (...), 1279471 clk and 599746 hclk cycles, the bench's own verdict FAIL in 11 runs

.. list-table::
   :header-rows: 1

   * - run
     - differs by
   * - ``test=mbist``
     - nothing
   * - ``workload``, ``resets,reset_sweep``, ``pitch_limits,ahb``, ``swath_switch``,
       ``convergence,cases``, ``framing``, ``random`` seeds 1 to 3, ``mbist_faults,mbist_rules``
     - the ID read only (19 to 864 samples)
   * - ``test=chain,clamped``
     - the ID read, and a random west row-sync with swath start that found a kept count at
       91,713.75 ns, after which the east counts differed in 2,456 samples and STATUS.chain in 6
   * - ``stimulus seed=1``, ``seed=2``
     - swath starts with kept or held counts from 1,466.25 and 1,578.75 ns, since the bench drives
       random west row-syncs. The chains rejoined 62 and 58 times, and the east counts were
       apart in 113,395 and 135,996 samples

In the chain run, release 5.2's bench drives random values on ``west_row_sync`` while its
west neighbour runs one row late, so a value with row start and swath start met a kept count
inside the swath. Release 5.3 dropped it, and the bench, which follows release 5.2's chain,
reported ``STATUS 00000002 after a neighbour one row late`` and 13 east count errors. The patched
bench must keep swath starts out of that noise or predict the drop. Every other bench error shown
in the 11 failing runs was an ID read (``ID read c2c00504``, ``read of 000 returned
c2c00504``). A run with more than 40 errors shows only the first 40.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - what it gave
   * - release 5.2's RTL in ``reset_no_rearm``, ``reset_last_row`` and ``late_enable``
     - FAIL, 13 errors each, above
   * - a scratch copy of the patched RTL with the drop held at 0 (ID 0xC2C00504)
     - ``FAIL row reset_no_rearm rtl 73 errors``, first ``copy 4: east count valid 1 tag 0 count
       358, the cascade rules give valid 1 tag 0 count 440``, and ``FAIL row late_enable rtl 58
       errors``
   * - ``ROW_ID=c2c00504`` on release 5.2's RTL
     - ``ERROR row: cycle 502: ID c2c00404, the run is for c2c00504``
   * - ``ROW_DESIGN=/nonexistent/design.json``
     - ``FAIL row swaths rtl none no design description /nonexistent/design.json``
   * - ``sim/row lockstep rtl west_count_not_held`` through ``ROW_DESIGN``
     - on release 5.2's RTL ``FAIL ... 101 errors, east end counts agree in 0 of 33 rows``, as
       before; on the patched copy ``FAIL ... none sim/faults/west_count_not_held.patch does
       not apply to the RTL``, since ``eco/rtl.patch`` changes its context
   * - ``scripts/lockstep --eco /nonexistent/design.json``
     - ``FAIL lockstep_eco none no design description /nonexistent/design.json``
   * - a scratch patch that drops on every row's first beat, ``--fault`` with ``stimulus seed=1``
       and ``test=workload``
     - ``lockstep: east_count_valid differs before the falling edge of hclk at 943730.900 ns: 0
       under test, 1 in release 5.2``, then ``PASS lockstep_eco_fault ... in 1 of 2 runs``
   * - the same patch with ``test=chain,clamped`` alone
     - ``FAIL lockstep_eco_fault 0 no run found the fault``

The scratch fault was found only after the chains had rejoined. While they are
apart the east count ports are not compared, so a fault of the chain in that time is hidden,
which is why ``test=chain,clamped`` did not find it.

Not run
-------

The ECO's final netlist, the patched bench and a row simulation with timing were not run. The drop on
the west row-sync is taken in the row only with nothing to drop, since no copy in these runs idles
through a swath with a count kept from before. That case is covered by the model's tests alone.
The row bench ran once in Verilator (``reset_no_rearm`` on the patched RTL, errors 0, 6 s after
a 38 s build), with a behavioural stand-in for the kit's clock-gate cell, which is not committed.
The lockstep comparison was not run on netlists or in Verilator, and after a drop its tolerance
of bit 1 in read data applies to every register, not only STATUS. ``make ci`` and the sign-off
command were not run.
