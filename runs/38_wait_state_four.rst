Four wait states of the 133 MHz grade
=====================================

The wait-state simulation (``make wait-states``) passed every quiet access with 4 to 6 wait
states and did not require four. A third flip-flop in the request synchronizer, which loses
the grade's shorter access, therefore passed it (run record "Function checks of the 133 MHz
grade", section Seen to fail). The check now requires four wait states in every quiet access
whose timing lets them fit and fails on four in any other. The RTL is release 3.0's (5379c68)
and was not changed. The runs below used commit ad7e6bf and 4 threads. A run takes about 4 s,
compilation included.

When four wait states fit
-------------------------

The slave raises the request at the first data-phase edge of ``hclk``. The request
synchronizer takes it at the first rising ``clk`` edge after the rise at which the rise is
older than the request's crossing delay, the register file sees it one ``clk`` edge later and
raises the acknowledge at the edge after that. The acknowledge synchronizer takes it at the
first rising ``hclk`` edge at least the acknowledge's crossing delay later. When that is the
next ``hclk`` edge after the request's rise, the slave returns to idle two edges later and the
access ends after four wait states. The condition is::

   (t_take - t_request) + 2 T_clk + d_acknowledge <= 16.0 ns

where t_request is the request's rise, t_take the ``clk`` edge that takes it and
d_acknowledge the acknowledge's crossing delay. With no crossing delay at 7.50 ns, this is a
``clk`` edge less than 1.0 ns after the request, as the scratch run of the record "Function
checks of the 133 MHz grade" found.
At 8.51 ns two core periods take 17.02 ns and no access can meet it. An edge at the same
instant as a change samples the old value, in the RTL and in the condition alike.

The interface document states that two core periods and both crossing paths can fit in one
``hclk`` period, so that such an access can end after four wait states, and names no phases.
The simulation is four-state without metastability, so an access that meets the condition
always ends after four. The bench therefore judges every access: four where the condition
holds, five or six where it does not. It takes the edge times from its own clocks and drawn
delays, not from the RTL's request and acknowledge, so a core that answers a cycle late is
judged against the document's timing.

The script adds two totals. Below 8.0 ns at least one access must meet the condition and the
count of accesses with four must equal the count that met it. From 8.0 ns on no access may
meet it and any four fails. It also stops the simulation after 600 s
(``WAIT_STATES_TIMEOUT``).

Commit 213e6f8 set the bench's time precision to 1 fs. At 1 ps the half periods of the drift
runs were rounded (3.750375 ns to 3.750 ns), so the runs named +100 and -100 ppm ran
``clk`` at exactly 7.50 ns and the 1000 ppm runs at 1067 ppm. A scratch bench at 1 ps put
rising edges 7.500 ns apart at +100 ppm and 7.508 ns apart at +1000 ppm. The histograms below
therefore differ a little from those of the earlier record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - pass (seed 1)
     - 7.50 ns, wait states: accesses
     - four fit
     - 8.51 ns, wait states: accesses
   * - phase sweep
     - 4: 240, 5: 1,040
     - 240, at 30 of 160 offsets, ``clk`` edge 0.050 to 0.950 ns after the request
     - 5: 1,280
   * - phase sweep with crossing delays
     - 4: 23, 5: 1,086, 6: 171
     - 23, at 15 of 160 offsets, 0.050 to 0.950 ns
     - 5: 815, 6: 465
   * - drift +100 ppm
     - 4: 5, 5: 336, 6: 59
     - 5
     - 5: 262, 6: 138
   * - drift -100 ppm
     - 4: 4, 5: 336, 6: 60
     - 4
     - 5: 258, 6: 142
   * - drift +1000 ppm
     - 4: 9, 5: 340, 6: 51
     - 9
     - 5: 261, 6: 139
   * - drift -1000 ppm
     - 4: 6, 5: 331, 6: 63
     - 6
     - 5: 269, 6: 131
   * - all 4,160 accesses
     - 4 to 6 (287, 3,469, 404)
     - 287
     - 5 to 6 (3,145, 1,015), none fit

::

   PASS wait_states 4 to 6 wait states in 4160 quiet accesses at 7.5 ns, four in all 287 accesses where two clk periods and the crossings fit one hclk period (wait states:count 4:287 5:3469 6:404)
   PASS wait_states 5 to 6 wait states in 4160 quiet accesses at 8.51 ns, no four, since two clk periods (17.02 ns) do not fit in one hclk period (wait states:count 5:3145 6:1015)

Seeds 2 and 3 passed at 7.50 ns with four in all 289 and all 282 accesses that met the
condition, and at 8.51 ns with 5 to 6 (3,148 and 1,012, 3,224 and 936). To see that the
condition is not fitted to one clock, scratch runs at other periods were judged the same way
and passed. The condition and the RTL agreed in every access of these runs.

.. list-table::
   :header-rows: 1

   * - ``clk`` (ns)
     - offsets
     - accesses
     - four, all where they fit
   * - 6.00
     - 160
     - 4,160
     - 1,294 (4 to 5 wait states)
   * - 7.00
     - 160
     - 4,160
     - 575
   * - 7.50
     - 1,600
     - 27,200
     - 2,603
   * - 7.90
     - 160
     - 4,160
     - 52
   * - 7.99
     - 1,600
     - 27,200
     - 50
   * - 8.00
     - 160
     - 4,160
     - none fit and none occurred (5 to 6)

Seen to fail
------------

Each bad input below failed with ``make wait-states`` at commit ad7e6bf. The two new patches
in ``sim/faults`` also ran under the bench and script of 213e6f8, which hold only the range
of 4 to 6.

.. list-table::
   :header-rows: 1

   * - bad input
     - before, range only
     - now
   * - ``request_extra_stage``: a third flip-flop after the request synchronizer, 7.50 ns
     - ``PASS``, 5 to 6 (2,356 and 1,804)
     - 277 errors, first ``read of 00c took 5 wait states where 4 fit (phase sweep, no
       crossing delay, clk edge 0.050 ns after the request, ...)``
   * - ``request_one_stage``: the request taken into ``clk`` through one flip-flop, 7.50 ns
     - ``PASS``, 4 to 5 (3,025 and 1,135)
     - 2,746 errors, first ``read of 01c took 4 wait states where they do not fit (phase
       sweep, no crossing delay, clk edge 1.050 ns after the request, ...)``
   * - ``request_one_stage`` at 8.51 ns
     - ``PASS``, 4 to 5 (2,412 and 1,748)
     - 2,412 errors, first ``read of 00c took 4 wait states where they do not fit``
   * - ``request_extra_stage`` at 8.51 ns
     - 137 errors, 7 wait states
     - 137 errors, first ``read of 020 took 7 wait states, not 4 to 6``
   * - ``acknowledge_extra_stage``, 7.50 ns
     - failed, 422 errors
     - 5 to 8 wait states, 692 errors, first ``read of 00c took 5 wait states where 4 fit``
   * - ``acknowledge_one_stage``, 7.50 ns
     - failed, 378 errors
     - 3 to 4 wait states, 4,160 errors, first ``read of 00c took 3 wait states, not 4 to 6``
   * - ``gain_read``, 7.50 ns
     - failed, 136 errors
     - 136 errors, first ``read of 00c returned 00000006, expected 00000007``
   * - ``WAIT_STATES_ARGS="+offsets=0 +drift_accesses=0"``, no access
     - failed
     - ``FAIL wait_states none no quiet access was made``
   * - ``WAIT_STATES_ARGS="+offsets=0 +drift_accesses=2"``, 8 accesses, none with the timing
     - not judged
     - ``FAIL wait_states 5..6 no access had the timing for four wait states at 7.5 ns``

The script's totals and its handling of a run that does not end were tried with the script
of ad7e6bf on scratch stand-ins for the simulator wrapper (``RTL_SIMULATOR``), which were
not kept. Each failed.

.. list-table::
   :header-rows: 1

   * - stand-in
     - failure
   * - a log with ``4:2 5:8``, four fit in 0 accesses and 0 errors, at 8.51 ns
     - ``four wait states in 2 accesses at 8.51 ns, where two clk periods do not fit in one
       hclk period``
   * - the same log with four fit in 3 accesses, at 7.50 ns
     - ``four wait states in 2 accesses, but they fit in 3 at 7.5 ns``
   * - the same log without the count of accesses where four fit
     - ``none no count of accesses in which four wait states fit``
   * - ``/bin/true``, which exits 0 and writes nothing
     - ``none the simulation did not finish (exit 0)``
   * - the real wrapper with ``WAIT_STATES_TIMEOUT=1``
     - ``none the simulation was stopped after 1 s``, after 1.2 s

Not run and open
----------------

The condition decides only between four and more. The split between five and six is held to
the range alone. The crossing delays still act only on the two handshake bits, a
synchronizer that resolves more than one edge late is not modelled, and only quiet accesses
are judged. The README's list of known weaknesses still names the missing requirement of
four. Gate-level runs and the rest of sign-off were not run.
