Wait states at the lowest core clock
====================================

The interface document gave the wait states of a core register access at 117.5 and 133.3 MHz
alone, and no lowest ``clk``. The handshake arguments count core cycles against the fixed
crossing bound and the ``hclk`` period, and the design plan, section Clocks, resets and modes,
derives from them a lowest ``clk`` of 96.9 MHz (10.32 ns) with the specification's bound of
8.51 ns. These runs check the wait states of quiet accesses at that clock and just below it.

The script's default draws the crossing delays up to one core period, which is longer than the
bound below 117.5 MHz, so every run here set ``WAIT_STATES_ARGS="+crossing_ns=8.51"``. The RTL
is release 5.2's (4bb610a), whose handshake is release 1.0's, and release 5.3's patch leaves the
handshake unchanged. The runs used commit 33d81ac and 2 threads. A run takes about 3 s,
compilation included.

::

   WAIT_STATES_ARGS="+crossing_ns=8.51" make wait-states WAIT_STATES_PERIOD=10.32 THREADS=2
   WAIT_STATES_ARGS="+crossing_ns=8.51 +seed=2" make wait-states WAIT_STATES_PERIOD=10.32 THREADS=2
   WAIT_STATES_ARGS="+crossing_ns=8.51 +seed=3" make wait-states WAIT_STATES_PERIOD=10.32 THREADS=2
   WAIT_STATES_ARGS="+crossing_ns=8.51" make wait-states WAIT_STATES_PERIOD=10.6 THREADS=2
   WAIT_STATES_ARGS="+crossing_ns=8.51" make wait-states WAIT_STATES_PERIOD=8.0 THREADS=2
   WAIT_STATES_ARGS="+crossing_ns=8.51" make wait-states WAIT_STATES_PERIOD=7.5 THREADS=2

Figures
-------

.. list-table::
   :header-rows: 1

   * - pass (seed 1)
     - 10.32 ns, wait states: accesses
     - 10.6 ns, wait states: accesses
   * - phase sweep
     - 5: 1,280
     - 5: 1,280
   * - phase sweep with crossing delays
     - 5: 440, 6: 840
     - 5: 397, 6: 872, 7: 10, 8: 1
   * - drift +100 ppm
     - 5: 160, 6: 240
     - 5: 124, 6: 274, 7: 2
   * - drift -100 ppm
     - 5: 148, 6: 252
     - 5: 124, 6: 274, 7: 2
   * - drift +1000 ppm
     - 5: 154, 6: 246
     - 5: 133, 6: 265, 7: 2
   * - drift -1000 ppm
     - 5: 143, 6: 257
     - 5: 123, 6: 274, 7: 3
   * - all 4,160 accesses
     - 5 to 6 (2,325, 1,835)
     - 5 to 8 (2,181, 1,959, 19, 1), 20 errors

::

   PASS wait_states 5 to 6 wait states in 4160 quiet accesses at 10.32 ns, no four, since two clk periods (20.64 ns) do not fit in one hclk period (wait states:count 5:2325 6:1835)
   FAIL wait_states 5..8 20 errors in 4160 quiet accesses at 10.6 ns (5:2181 6:1959 7:19 8:1), see build/colusa_c2c/wait_states/10.6/simulation.log
   ERROR: sim/wait_states_tb.sv:281: wait_states: read of 00c took 7 wait states, not 4 to 6 (phase sweep, drawn crossing delays, clk edge 7.850 ns after the request, delays 8.510 and 8.510 ns, request taken 18.450 ns after its rise, at 388619.000 ns)

Seeds 2 and 3 passed at 10.32 ns with 5 to 6 wait states (2,308 and 1,852, 2,357 and 1,803).
At 10.6 ns the sum of both crossings and three core periods, 48.82 ns, exceeds three ``hclk``
periods, and the first seven-wait access above had both delays at the bound. The one access
with eight was not traced. The same delays at the grade's 7.50 ns and at 8.0 ns kept the
columns of the interface document:

.. list-table::
   :header-rows: 1

   * - ``clk`` (ns)
     - crossing delays up to (ns)
     - wait states: accesses of 4,160
     - result
   * - 7.50
     - 8.51
     - 4: 275, 5: 3,274, 6: 611
     - pass, four in all 275 accesses where they fit
   * - 8.0
     - 8.51
     - 5: 3,368, 6: 792
     - pass, no four
   * - 10.32
     - 8.51
     - 5: 2,325, 6: 1,835
     - pass
   * - 10.6
     - 8.51
     - 5: 2,181, 6: 1,959, 7: 19, 8: 1
     - fail, 20 errors

Not run and open
----------------

The bench makes quiet accesses alone. Back-to-back accesses, the first access after a reset and
the fabric reset windows were not simulated at 10.32 ns, and the two fabric reset arguments of
the design plan rest on the derivation. The bench models no synchronizer that resolves a cycle
late, which the argument for the acknowledge after a fabric reset counts. The drift runs of
+1000 ppm ran ``clk`` at 10.330 ns, just over the 10.327 ns limit, and no seven occurred there.
Gate-level runs were not made.
