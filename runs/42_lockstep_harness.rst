Lockstep comparison with release 4.0
====================================

Release 5.0 must keep release 4.0's function, registers, ports and ID while its RTL changes
for power. The equivalence check proves a netlist equal to its own RTL and cannot see a change
made in the RTL itself, so the RTL is also simulated beside release 4.0's RTL and compared at
every output port. The harness was built against main's RTL, which is still release 4.0's
(5379c68, equal to f7a8a90 in ``rtl/``), so every comparison must pass. It will be run again on
the new RTL. The runs below used commits bc5a6ef to 7215710 and 2 threads.

Harness
-------

``scripts/lockstep_sources.py`` reads the file list of ``design.json`` at commit f7a8a90 and
each file with ``git show``, renames every module with the prefix ``release40_`` and writes the
copies into the build folder. The SRAM macro goes to a copy of the bench's model whose module
and package are renamed the same way. It also copies the working tree's RTL with the top
renamed ``current_colusa_c2c``, after applying a fault patch where one is given. A commit that
cannot be read, a file that does not declare exactly one module or a patch that does not apply
stops it with exit 1.

``tests/lockstep/colusa_c2c.sv`` has the top's name, parameter and ports, so the locked
testbench instantiates it as ``dut`` unchanged. It places both copies on the same inputs and
drives the ports from the RTL under test. The release 4.0 copy has its own SRAM models and
package, so the bench's checks of model instances and memory test operations count only the
models behind the ports. The harness passes the bench's fault settings on to the copy's
package, and each copy takes its own preset. Without this the first fault case of
``mbist_faults`` differed at ``ahb_hrdata`` (0x105 against 0x001) in a scratch run.

All 13 output ports are compared in four states (``!==``) before each rising and each falling
edge of ``clk`` and of ``hclk``. Each value is taken with ``$sampled``, the value from before
the edge's time step, so the comparison sees the settled value of every half period of either
clock and never races the edge's own updates. Registers load at rising edges and both benches
drive their inputs at falling edges, so a registered output is compared after every load and a
combinational output for every state of its inputs. A reset edge between clock edges changes
outputs that then hold until the next sample. At the first sample with a difference the harness
reports each differing port with the time, the edge and both values, and ends the run with
``$fatal``. Its ``final`` block prints the rising edges of each clock that were compared.

``scripts/lockstep`` (``make lockstep``) runs the 12 runs of ``design.json`` and the stimulus
bench at seeds 1 and 2. A run passes only with its bench's end line (``BENCH PASS`` or
``lockstep_stimulus: done``), exit 0, no difference and a non-zero count of both clocks'
cycles. A missing count, a time-out (600 s) or another exit fails as "none".

What the locked runs cover
--------------------------

The scenarios of the release 5.0 plan were looked up in ``tb/colusa_c2c_tb.sv``.

.. list-table::
   :header-rows: 1

   * - scenario
     - locked runs that cover it
   * - workload
     - ``workload``, three swaths as the chain head with random west inputs, 49 output rows and register polling
   * - each reset alone in mid-traffic
     - ``resets`` takes a core reset inside output row 3 or 4 while a PITCH write waits and a fabric reset during a write while the second swath runs, then 32 fabric resets cutting a core read and a PITCH write cut at every cycle of its access. ``reset_sweep`` resets the core around the acknowledge edge of waiting accesses, ``random`` takes a fabric reset mid-swath in some seeds and ``mbist_rules`` a core reset inside a memory test run.
   * - an access in the first cycle after each reset ends
     - ``resets`` makes a PITCH read whose address phase is in the first ``hclk`` cycle after the core reset (ERROR), offers a single pixel word from the rise and makes a GAIN access in the first cycle after each fabric reset. ``reset_sweep`` makes accesses at the first edge after the rise and at the sixth.
   * - CTRL.enable cleared mid-row
     - ``framing`` clears CTRL.enable four cycles into output row 6, and again at a beat below 8 of the row in progress at input row 200, both as the chain head
   * - chain head changed
     - ``chain`` sets it once, at the end, with ``west_count_valid`` and ``west_row_sync`` held at 0 during the write, and ``ahb`` clears it once with the same two inputs at 0. Core resets clear it too. No run changes it while ``west_row_sync`` or ``west_count_valid`` move.
   * - memory test
     - ``mbist`` makes one run of 12,307 cycles, and ``mbist_faults,mbist_rules`` the eight fault cases, every collar, starts refused and taken and a core reset inside a run

The locked runs therefore cover every scenario but the change of chain head under moving west
inputs, and they clear CTRL.enable only near the start of an output row. The stimulus bench
``tests/lockstep/lockstep_stimulus_tb.sv`` drives the harness directly with random pixel words
at one word every two cycles and a twelve-cycle gap after each row, random values on every
west input in every cycle, and a one-transfer AHB-Lite master. It runs twelve swaths of 132
rows. In four it sets and clears chain head at random intervals of 8 to 400 cycles with
CTRL.enable set. In three it clears CTRL.enable at a random beat from 1 to 41 of a random
output row, and in three in the fill, changing chain head while disabled in some. One swath is
cut by a core reset, with a CTRL read whose address phase is taken at the first ``hclk`` edge
after the rise (6.7 ns later in seed 1, ERROR), and CTRL is then enabled without chain head. One
swath takes a fabric reset, with a CTRL write whose address phase is taken at the first edge
after it. The bench fails unless it reached at least 20 clears of chain head, three clears of
CTRL.enable inside output rows and three in the fill, both resets and an ERROR response.

Results
-------

``make lockstep THREADS=2`` passed in 81 s, and in 92 s from a clean clone with an empty HOME::

   PASS lockstep every port equal to commit f7a8a90 in 14 runs, 1279471 clk and 599746 hclk cycles

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles compared
     - ``hclk`` cycles compared
   * - ``test=workload``
     - 33,247
     - 15,584
   * - ``test=resets,reset_sweep``
     - 131,359
     - 61,574
   * - ``test=pitch_limits,ahb``
     - 67,743
     - 31,754
   * - ``test=swath_switch``
     - 137,151
     - 64,289
   * - ``test=convergence,cases``
     - 128,246
     - 60,115
   * - ``test=chain,clamped``
     - 84,750
     - 39,726
   * - ``test=framing``
     - 79,758
     - 37,386
   * - ``test=random seed=1``
     - 55,830
     - 26,170
   * - ``test=random seed=2``
     - 27,615
     - 12,944
   * - ``test=random seed=3``
     - 31,118
     - 14,586
   * - ``test=mbist``
     - 12,383
     - 5,804
   * - ``test=mbist_faults,mbist_rules``
     - 237,494
     - 111,325
   * - ``stimulus seed=1``
     - 126,396
     - 59,248
   * - ``stimulus seed=2``
     - 126,381
     - 59,241

Every run of the testbench also gave ``BENCH PASS`` with the harness as its ``dut``. The two
stimulus runs reached:

.. list-table::
   :header-rows: 1

   * - seed
     - output rows
     - CTRL writes
     - chain head cleared, set
     - CTRL.enable cleared in a row, in the fill
   * - 1
     - 35
     - 207
     - 96, 98
     - 3, 3
   * - 2
     - 35
     - 204
     - 95, 96
     - 3, 3

Faulty copy
-----------

``tests/lockstep/faults/west_port_head_clear.patch`` gates the west port registers with the
chain head register itself instead of the value being written to it. They then hold at the edge
at which chain head clears and load again one edge later, which is the plan's hazard for the
clock gating of these registers. ``make lockstep-fault`` runs the stimulus bench at seed 1 on
the copy with the patch and passes only when the comparison finds a difference. It did, at the
first clear of chain head. A probe showed ``cfg_chain_head`` falling at the edge at 1,436.25 ns,
where the faulty port register kept 0xC and release 4.0's loaded 0xB, and the difference
reached ``east_row_sync`` one edge later::

   ERROR: tests/lockstep/colusa_c2c.sv:178: lockstep: east_row_sync differs before the falling edge of clk at 1447.500 ns: c under test, b in release 4.0
   FATAL: tests/lockstep/colusa_c2c.sv:206: lockstep: 1 ports differ from release 4.0 after 193 clk and 90 hclk cycles
   PASS lockstep_fault the RTL with tests/lockstep/faults/west_port_head_clear.patch differs from commit f7a8a90 at the ports in 1 of 1 runs

Seed 2 found it at 1,575.0 ns (0xC against 0x6). The 12 runs of the testbench on the same
faulty copy all passed, each with ``BENCH PASS`` and 1,026,694 ``clk`` cycles equal in total,
so the testbench alone does not see this fault and the stimulus bench is needed for it.

The wait-state check's fault ``sim/faults/gain_read.patch`` (GAIN read with bit 0 cleared)
was also run once, with ``test=resets,reset_sweep``. It differed at an ``hclk`` port::

   ERROR: tests/lockstep/colusa_c2c.sv:178: lockstep: ahb_hrdata differs before the falling edge of clk at 76222.500 ns: 6 under test, 7 in release 4.0

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - what it gave
   * - ``LOCKSTEP_REFERENCE=0123abc``, a commit that does not exist
     - ``FAIL lockstep none the sources could not be written from 0123abc``, after ``git show 0123abc:design.json failed``
   * - a patch whose context is not in the RTL
     - ``FAIL lockstep_fault none the sources could not be written``
   * - ``RTL_SIMULATOR=/bin/true``, which exits 0 and writes nothing
     - ``FAIL lockstep none test=workload printed no count of compared cycles (exit 0)``
   * - a stand-in that prints ``BENCH PASS`` and 0 compared cycles
     - ``FAIL lockstep none test=workload compared 0 clk and 0 hclk cycles``
   * - a stand-in that prints ``BENCH FAIL`` and a clean comparison, exit 1
     - ``FAIL lockstep none test=workload did not finish (exit 1)``
   * - ``LOCKSTEP_TIMEOUT=1``
     - ``FAIL lockstep none stimulus seed=1 was stopped after 1 s``
   * - the 12 runs of the testbench with ``--fault`` and the faulty copy above
     - ``FAIL lockstep_fault 0 no run found the fault``

Not covered
-----------

Scan is not compared. Every run holds ``test_mode`` and ``scan_en`` at 0, and ``scan_out`` is
0 in the RTL. The simulation has zero delay, so the crossings resolve at the sampled edge and
only the two benches' clock phases are seen (``hclk`` starting at 5.318 ns in the testbench and
at 2.9 ns in the stimulus bench, ``clk`` at 7.50 ns). A pulse at an output that begins and ends
between two samples is not seen. Unknown values are compared as values, so an output that is
unknown in one copy and known in the other fails, also during reset. The SRAM pins are not
ports, so the A_REN and A_DIN changes are judged only by what reaches the outputs. The kit's
SRAM model, netlists and the other simulator that sign-off uses were not run with the harness.
The comparison stops at the first differing sample, so it reports only the first difference.
The fault patch is written against release 4.0's ``c2c_cascade.sv`` and will not apply once
that file changes, and ``make lockstep-fault`` then fails as "none" until the patch is
rewritten. ``make ci`` was not run in full. ``make lockstep`` was added to it and ran alone.
