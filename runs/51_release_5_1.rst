Release 5.1
===========

Release 5.1 is release 5.0's RTL (freeze 4bb610a) with its clock tree closed on sign-off's
extraction (design plan, section Release 5.1: the clock window on sign-off's extraction),
signed off under ``signoff/colusa_c2c_low_power.toml``. The runs below decided it, all with 8
threads but the kit's whole deck (4) and the power windows (2), each from a clean clone with the
locked files beside it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - 1
     - fb7a730
     - CI, ``.ci/run`` with an empty HOME, 7 min 59 s
     - ``9 passed, 0 failed``
   * - 2
     - fb7a730
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 45 min 26 s, exit 0
     - SIGNOFF PASS, 29 checks, the record written (4d11e8d); every own script passed
   * - 3
     - fb7a730
     - ``make full-drc THREADS=4`` on run 2's GDS, 66 min 3 s
     - main and extra rules clean; density rules 12 rules, 52 markers
   * - 4
     - fb7a730
     - ``make power-sustained THREADS=2`` on run 2's layout, 4 min 41 s
     - 56.17 mW in the power check, 75.48 mW with the SRAM pins as driven
   * - 5
     - fb7a730
     - ``make power-idle THREADS=2`` on run 2's layout
     - 5.30 mW enabled and waiting for a swath, 5.62 mW with CTRL.enable 0 after reset
   * - 6
     - 4d11e8d
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, 45 min 7 s, exit 0
     - SIGNOFF PASS with the release bars, 30 checks, the goals and the record compared; every own
       script passed; GDS byte-identical to run 2's

Release run
-----------

Release 5.1 is commit 4d11e8d. A clean clone of it, with an empty build folder and the locked
files beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built the block
from the RTL to GDS and its hand-off views (GDS, LEF, Liberty at the slow, typical and fast
corners, the two shift models, netlist, SPEF at each corner, both modes' constraints and the pin
map), signed it off with the release bars, ran the memory test's power case on the final
layout, the own check on the placed database and every own script, and exited 0 after 45
minutes 7 seconds. The kit's whole deck (run 3) shared the machine throughout.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS colusa_c2c_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=88.267
   SIGNOFF PARTIAL colusa_c2c_compact_mbist (not signed off): 2 passed; not run: ...
   PASS power_drop 0.346% VDD, 81.10 mW, each rail within 3.0%
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 5794 flops each shift in exactly its length
   PASS clock_insertion 0.334 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.008 ns worst difference (16% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1
   PASS power_as_driven 20.197 mW with the SRAM pins as driven, at most 32.0 mW (power check 12.785 mW, SRAM macros 1.225 mW there and 8.637 mW as driven)
   PASS compare_pins 0 differences, 263 LEF signal pins and 263 pin map rows equal the 263 of doc/colusa_c2c_compact_pins.csv, ...
   PASS port_access every port reached by its routed net: east 19 of 19, north 168 of 168, south 48 of 48, west 19 of 19; ...
   check_floorplan: all targets met
   PASS path_report table in build/colusa_c2c/reports/path_classes.tsv
   PASS lockstep every port equal to commit f7a8a90 in 14 runs, 1279471 clk and 599746 hclk cycles
   PASS lockstep_fault the RTL with tests/lockstep/faults/west_port_head_clear.patch differs from commit f7a8a90 at the ports in 1 of 1 runs

The GDS is byte-identical to run 2's (sha256
fa61eb08adeb0fc1082c6edd078009d904a19b3710508277fa9f5f89b652034a), and the path report's table
equals run 2's.

The goals check read the power as 12.785 mW against at most 32.0 mW, the die area as 2,867,739
µm² against at most 2,867,740 µm² and the row cycles as 76. The memory test's power case is
judged by sign-off's power and ir checks alone (``--only``), so its verdict reads PARTIAL; both
passed, at 88.27 mW, no higher than release 4.0's 98.44 mW (release 5.0: 87.98 mW). ``tb/pending``
holds only the project's own rows, the power with the SRAM pins as driven and the placed
database's memory test case, which the release verdict does not count and whose own checks
passed above. Sign-off's power and ir checks were tried again on the placed database with
signoff 1.6d and stopped as before (``error run: extraction found no routed net``).

Clock window
------------

The insertion check read sign-off's slow SPEF of the final layout, the file that
``make extraction`` takes from sign-off and the hand-off's slow SPEF and Liberty carry:

.. code-block:: text

   clk: 5718 sinks (16 SRAM clock pins), insertion min 2.187 max 2.521 mean 2.418 ns, skew 0.334 ns
   hclk: 92 sinks (0 SRAM clock pins), insertion min 2.311 max 2.367 mean 2.325 ns, skew 0.056 ns
   PASS clock_insertion 0.334 ns skew, every sink within 2.15 to 2.55 ns

Every sink timed in one session with the flow's slow SPEF and with sign-off's (the method of the
run record "Extraction correlation of release 5.1"):

.. list-table::
   :header-rows: 1

   * - clock
     - flow's extraction (ns)
     - sign-off's extraction (ns)
     - sign-off less flow, per sink (ns)
     - release 5.0, sign-off less flow (ns)
   * - clk
     - 2.190 to 2.525
     - 2.187 to 2.521
     - -0.014 to +0.004
     - +0.074 to +0.188
   * - hclk
     - 2.319 to 2.377
     - 2.311 to 2.367
     - -0.010 to -0.007
     - -0.005 to +0.002

.. list-table:: The flow's routed timing against sign-off's
   :header-rows: 1

   * - figure
     - flow (ns)
     - sign-off (ns)
     - difference (ns)
   * - setup, slow corner
     - +0.231
     - +0.236
     - 0.005
   * - hold, slow corner
     - +0.321
     - +0.318
     - 0.003
   * - hold, fast corner
     - +0.090
     - +0.090
     - 0.000

Each macro against its capture registers on sign-off's slow extraction without derates:

.. list-table::
   :header-rows: 1

   * - macro
     - A_CLK (ns)
     - capture registers (ns)
     - lead to the earliest (ns)
     - release 5.0's lead to the earliest (ns)
   * - bank 0 north
     - 2.209
     - 2.392 to 2.426
     - 0.183
     - 0.293
   * - bank 0 south
     - 2.220
     - 2.398 to 2.440
     - 0.178
     - 0.279
   * - bank 1 north
     - 2.222
     - 2.404 to 2.433
     - 0.181
     - 0.213
   * - bank 1 south
     - 2.206
     - 2.425 to 2.452
     - 0.219
     - 0.299
   * - bank 2 north
     - 2.212
     - 2.453 to 2.475
     - 0.241
     - 0.217
   * - bank 2 south
     - 2.249
     - 2.425 to 2.481
     - 0.177
     - 0.225
   * - bank 3 north
     - 2.209
     - 2.436 to 2.464
     - 0.227
     - 0.248
   * - bank 3 south
     - 2.187
     - 2.427 to 2.472
     - 0.240
     - 0.222

The macros keep release 5.0's positions and clock drivers and sit at the window's early end.
Their leads are 0.03 to 0.11 ns shorter than release 5.0's at five macros, since release 5.0's
capture registers lay in the late branches that its flow did not see, 2.49 to 2.69 ns on
sign-off's extraction. The read path still gains, because its worst register now leads by
more and its data path is shorter:

.. list-table:: Worst read path, sign-off's slow extraction with derates
   :header-rows: 1

   * - step
     - release 5.0 (ns)
     - release 5.1 (ns)
   * - macro, capture register
     - bank 2 south, ``forward_south[17]``
     - bank 1 north, ``back_north[49]``
   * - launch clock at A_CLK
     - 2.431
     - 2.333
   * - A_CLK to A_DOUT
     - 6.812
     - 6.810
   * - A_DOUT to D (wire and cells)
     - 0.135 (an inverter pair)
     - 0.002 (wire)
   * - capture clock at the register, less uncertainty, with reconvergence
     - 2.415 - 0.250 + 0.186
     - 2.287 - 0.250 + 0.171
   * - setup time
     - 0.315
     - 0.333
   * - slack
     - +0.157
     - +0.230

Hold
----

The tree was built again, so every path's hold changed, not only those of moved branches.
Sign-off's hold is +0.090 ns at the fast corner (release 5.0: +0.081 ns) and +0.318 ns at the
slow corner (+0.263 ns), in both modes. The ECO stage repaired hold only with delay cells: the
final layout holds 2,147 hold cells (release 5.0: 2,084), each a ``sg13g2_dlygate4sd1_1`` or
larger delay cell, counted by name in the final netlist. The worst hold path at the fast
corner, +0.090 ns, runs from bank 3 north's collar address register to one of that macro's
capture registers; the next are the AHB-Lite write data inputs at +0.10 ns. The path report's
classes keep +0.318 ns or more at the slow corner, the paths into the SRAM inputs the least.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1
     - release 5.0
   * - power on the workload, sign-off; with the SRAM pins as driven
     - 12.785 mW; 20.197 mW
     - 12.582 mW; 19.995 mW
   * - clock, sequential, combinational and macro groups
     - 3.840, 4.557, 3.162, 1.225 mW
     - 3.647, 4.571, 3.140, 1.224 mW
   * - sustained row rate: sign-off; as driven
     - 56.17 mW; 75.48 mW
     - 55.94 mW; 75.25 mW
   * - idle: enabled and waiting; CTRL.enable 0 after reset
     - 5.30 mW; 5.62 mW
     - 5.06 mW; 5.37 mW
   * - memory test case; drop
     - 88.27 mW; 0.070%
     - 87.98 mW; 0.084%
   * - setup, slow corner; read path; ``shift`` setup
     - +0.236 ns; +0.230 ns; +0.333 ns
     - +0.167 ns; +0.157 ns; +0.931 ns
   * - hold, slow and fast corners; hold cells
     - +0.318 ns, +0.090 ns; 2,147
     - +0.263 ns, +0.081 ns; 2,084
   * - crossing bound, fabric to core; core to fabric
     - +0.332 ns; +5.140 ns
     - +0.930 ns; +5.094 ns
   * - ``east_*``, differences, ``scan_out``, A_BIST_EN
     - +1.559, +0.993, +1.507, +4.844 ns
     - +1.616, +1.159, +1.730, +5.373 ns
   * - clock insertion on sign-off's slow SPEF, ``clk``; ``hclk``
     - 2.187 to 2.521 ns; 2.311 to 2.367 ns
     - 2.258 to 2.699 ns; 2.340 to 2.356 ns
   * - cascade port registers to their pins
     - at most 67.3 µm
     - at most 87.1 µm
   * - static drop on the workload
     - 0.070% (0.84 mV)
     - 0.082% (0.99 mV)
   * - placed database with the memory test (own check)
     - 0.346%
     - 0.323%
   * - Liberty check
     - 0.008 ns, 5,024 arcs
     - 0.011 ns
   * - cells after synthesis, logic, placed; utilization routed
     - 26,561, 25,363, 40,280; 69.1%
     - 26,561, 25,363, 40,260; 69.1%
   * - global route
     - 156 edges 174 tracks over the adjusted capacity, none over the layers'
     - 156 edges 166 tracks
   * - coverage; mutants
     - 99.66%, 99.06%; 29 of 30, 16 of 20
     - the same
   * - lockstep with release 4.0's RTL
     - every port equal in 14 runs, 1,279,471 ``clk`` cycles; fails on the faulty copy
     - the same

The crossing bound's path from the AHB-Lite slave's ``request_index[0]`` to the register file's
``response_data[7]`` runs through five buffers that repair strung on the select and two
single-drive gates that drive long wires with 1.0 to 1.3 ns edges. It sets the scan shift mode's
setup too. The ECO stage repairs setup only under 0.1 ns and did not reach it.

Whole deck
----------

``make full-drc THREADS=4`` ran the kit's deck with its extra and density rules on run 2's GDS,
which the release run repeated byte for byte, in 66 minutes 3 seconds beside the release run:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3956 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1693.44, 423.36) in colusa_c2c
         fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
         fail rule/M3Fil.h: 4 of ...
         fail rule/M4Fil.h: 8 of ...
         fail rule/M5Fil.h: 16 of ...
         (and M1.j to M5.j, TM1.c and TM2.c, 1 each)

The main and extra rules found nothing; the 12 failing rules are the density rules of a block
without fill, 52 markers, as on release 5.0.

CI
--

``.ci/run`` from a clean clone with an empty HOME passed on fb7a730 in 7 min 59 s and on
65becab, the documents of the release, in 6 min 44 s (``9 passed, 0 failed``).
