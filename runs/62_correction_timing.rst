Correction timing against the RTL
=================================

The design plan's table of the correction's schedule (section Correction timing) gave the new
correction C in cycle 8 and the bank addresses registered in cycle 10 after a row's last read. A
reading of the RTL against it found the steps later, and this run measured them on release 6.0's
RTL (fa2ddc4). Cycle 0 is the cycle at whose end the macros take the row's last read, the center
read of group 15, which the row sequencer issues one cycle earlier, in slot 2 of frame 15.

A monitor module, kept in the scratch build folder and not committed, wrapped the release's
bench and counted for every row the cycles from the sequencer's last read to ``beat_last``,
``sum_final``, ``step_valid``, ``rows_load``, the two coefficient loads, ``read_forward`` and
the next ``A_MEN``, through hierarchical references. It ran runs ``convergence``,
``workload``, ``pitch_limits``, ``swath_switch`` and ``random`` of the bench at 7.50 ns through
the simulator, 2 threads, and each ended in BENCH PASS. Over 422, 49, 79, 84 and 22 rows every
row gave the same offsets:

.. list-table::
   :header-rows: 1

   * - event
     - cycle, counted from the macros' last read
   * - row sum S (``beat_last``)
     - 8
   * - q (``sum_final``)
     - 9
   * - new C and p' (``step_valid``)
     - 10
   * - bank rows and crossbar select (``rows_load``)
     - 11
   * - forward coefficients (``coefficient_load_forward``)
     - 12
   * - back coefficients (``coefficient_load_back``), next row's first read issued
     - 13
   * - next row's first read taken by the macros
     - 14

The requirements ask the correction to set the next row's read addresses, crossbar and
coefficients within twelve cycles of a row's last read. The bank rows and crossbar select meet
that in cycle 11 and the forward coefficients in cycle 12, and the back coefficients miss it by
one cycle. They are first used when the next row's data reaches stage M, three cycles after its
first read, so no row or difference changes. The design has had this schedule since release
1.0; the plan's table now states it.

On a scratch copy of the RTL with ``step_valid`` one cycle later (``rows_load`` in cycle 12)
the bench still passed and rows still started in cycle 14; with it two cycles later the row
sequencer's assertion on the twelve-cycle bound of the bank rows failed 49 times and rows
started in cycle 18. The cycles of the products and interpolated pixels (5 and 6) are read from
the RTL's structure only.
