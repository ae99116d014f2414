Releases
========

Each release of Colusa-C2C is a commit from which ``make signoff`` rebuilds the block and its hand-off views and signs it off. Releases 1.1 and 2.1 were ECOs on the routed layout of the release before them, and releases 2.0 and 3.0 are new revisions of the RTL that take the earlier ECO in. The ports, the pin map, the outline, the supply pins, the port budgets and the clock insertion window are those of release 1.0 in every release up to 3.0. Release 4.0 keeps the ports, port budgets and insertion window in a smaller outline with a new pin map and fewer supply straps, release 5.0 keeps all of release 4.0's and lowers its power, release 5.1 keeps all of release 5.0's and closes its clock tree on sign-off's extraction, release 5.2 is release 5.1's layout checked as a row of eight, release 5.3 is ECO 3, a metal-only change of release 5.2's layout on its spare cells, release 6.0 is a new layout of release 5.2's outline, pins and constraints from RTL that builds in ECO 3's drop and mends two faults of release 5.3, and release 6.1 is a new layout of the same from RTL that loads the correction's coefficients within the requirements' twelve cycles.

Releases 2.0 to 5.0 still build from their commits. The sign-off's lock check, however, looks for the locked files of the current tree: releases 2.0 to 4.0 lack release 5.0's limits, releases 2.0 and 2.1 also compare their testbench with the locked copy of release 3.0's bench, which differs from theirs, and release 5.0's lock check was not run again on its commit. Their run records stand as they were run.

Release 6.1
-----------

Release 6.1 loads the next row's coefficients within the requirements' twelve cycles of a row's last read (design plan, section Correction timing; run record "Correction schedule of release 6.1"). Release 6.0 registered the bank rows and crossbar select in cycle 11, the forward copy's coefficients in cycle 12 and the back copy's in cycle 13, since the two copies share one coefficient lookup and the phases were registered with the bank rows. Release 6.1 registers both phases with the correction in cycle 10, so the forward copy's coefficients are loaded with the bank rows and crossbar select in cycle 11 and the back copy's in cycle 12. The row sequencer's assertions now check every one of those loads, and release 6.0's schedule fails them in 11 of the bench's 12 runs. Nothing changes at the ports but the ID, which reads 0xC2C00704: every port of the RTL equals release 6.0's in every cycle of 14 runs but for the ID read. The change moves ten flip-flops into another clock gate's group, so release 6.1 is a new layout with release 6.0's floorplan, grid, pins, constraints, limits and flow, and every mask layer, the netlist, the timing models and the scan chains' order are new. Release 6.1 is commit 4b32f54 (run record "Release 6.1").

Release 6.0
-----------

Release 6.0 builds the count chain's drop at a swath's start into the RTL and mends two faults of release 5.3's RTL (design plan, sections Clocks, resets and modes and Count chain at a swath's start; run record "Function checks of release 6.0"). Release 5.3 took the drop at a copy's own first beat from stage D's signal, one cycle before the beat reaches the difference ports, so a west count held in that cycle was sent unchanged 16 cycles later with STATUS.chain set, a count that matched the oldest kept count was held instead of summed, and a held count judged in that cycle was lost; release 6.0 registers the term and drops on the first beat. Release 5.3's line into the core's request synchronizer was a gate of the request and its block, which both fall at the edge that releases the block after a short core reset, so the line could pulse and the core could take a write whose access ended with ERROR (at 10 of 426 ``clk`` phases with the request register 0.2 ns late); release 6.0 drives the line from one flip-flop. ID reads 0xC2C00604. The mends add two flip-flops in two clock domains, which a metal-only change could take only from spare flip-flops with their clocks tied, outside the scan chains and the clock tree, so release 6.0 is a new layout: ports, pin map, outline, grid, clocks, modes, constraints, limits and the flow are release 5.2's, and every mask layer, the netlist, the timing models and the scan chains' order are new. Release 6.0 is commit 000f116 (run record "Release 6.0"). ECO 3's files stay in ``eco/`` and run at commit 070f386.

Release 5.3
-----------

Release 5.3 is release 5.2's layout with ECO 3 (design plan, section Count chain at a swath's start). A copy that is not the chain head drops its kept counts and any held west count at a swath's start, on its own first beat of the swath's first output row and, while armed, when its west port register holds a row-sync with row start and swath start. After one copy's core reset the east end's counts are right again from the first output row of the first swath that the reset copy runs, with no re-arm, and a kept count of an earlier swath never meets a later row (interface document, section Cascade). ID reads 0xC2C00504. The change is made on release 5.2's final routed database with 24 of its spare cells and 64 nets routed again; no cell is added, removed, moved or resized (run records "ECO 3 plan" and "ECO 3 sign-off"). The drop's sources reach the east edge late on that layout, so its gates are given in ``eco/drop_gates.txt``, placed for timing, and join each term of the cascade where it acts last. Three earlier forms that joined the kept counter's and the held flag's outputs missed setup by 1.88 to 3.92 ns. Commit 070f386 keeps release 5.2's RTL, model and testbench, ``eco/`` holds the patches and the ECO's flow, and ``make signoff`` there signs off release 5.2 and then release 5.3. Release 5.3 is commit 070f386 (run record "Release 5.3").

Release 5.2
-----------

Release 5.2 is release 5.1's layout with the row's checks: the same RTL (freeze 4bb610a), function, registers, ID (0xC2C00404), ports, pin map, outline, limits, configuration, testbench and layout, so it replaces release 5.1 in place. Eight copies were put side by side from the hand-off views and checked at the seams and through the count chain (run record "Row of eight"). Every pin pair meets its partner across its full width with nothing else within spacing of the seam, each pair is one net across the seam, and the kit's main DRC rules find no marker within 125 µm of it. With the models and 5% OCV the seams keep +3.555 ns of setup at the slow corner and +0.991 ns of hold at the fast corner, so the east copy's ``clk`` may arrive up to 0.991 ns after its west neighbour's or 3.555 ns before it, and flat timing of two copies agrees within 4 ps. The chain carries the whole row's count to the east end in every row, 16 cycles after the head's, on the RTL and on the final netlist. The row simulation found that a core reset of one copy leaves the copies east of it out of step, which no document said. The interface document now gives the re-arm that software makes between two swaths, and the silent miscount without it stays a known weakness (design review, last row). ``make row`` builds and checks the row, ``make signoff`` runs the seam geometry, connectivity and timing among the project's own checks, and CI runs the row simulation on the RTL. Release 5.2 is commit 1e8825f, whose release run from a clean checkout gave SIGNOFF PASS with every own script, the row's three among them, in 27 minutes, with a GDS byte-identical to release 5.1's (run record "Release 5.2").

Release 5.1
-----------

Release 5.1 is release 5.0 with its clock tree closed on the parasitics that the hand-off carries: the same RTL (freeze 4bb610a), function, registers, ID (0xC2C00404), ports, pin map, outline, limits, configuration and testbench, so it replaces release 5.0 in place (design plan, section Release 5.1: the clock window on sign-off's extraction). On sign-off's slow extraction release 5.0's ``clk`` sinks lay between 2.258 and 2.699 ns, where the flow's own extraction, which the insertion check read, gave 2.174 to 2.536 ns. The two differed in the vias: the platform's wire values set every via to a tenth of the technology LEF's resistance, and the flow's estimates and extraction kept that (run record "Extraction correlation of release 5.1"). With the LEF's values the flow reads every sink within 14 ps of sign-off's extraction, the tree builder balanced the branches that had been late, the tree's skew bound went from 0.25 to 0.12 ns to keep the macros' lead over their capture registers, and the ECO stage repeats its trims on the re-routed wires (run record "Clock window of release 5.1"). The insertion check now reads sign-off's extraction. Every ``clk`` sink lies between 2.187 and 2.521 ns and every ``hclk`` sink between 2.311 and 2.367 ns there; the read path is +0.230 ns and setup +0.236 ns. Release 5.1 is commit 4d11e8d, whose release run from a clean checkout gave SIGNOFF PASS (run record "Release 5.1"); the README gives its figures against release 5.0's.

Release 5.0
-----------

Release 5.0 recovers power: release 4.0's function, registers, ID (0xC2C00404), ports, pin map, compact outline, clocks, modes and limits, with a power goal of at most 32.0 mW on the workload, signed off under ``signoff/colusa_c2c_low_power.toml`` (design plan, section Release 5.0: power recovery). The outline and pin map stay, so it replaces release 4.0 in place. The breakdown of release 4.0's 35.6 mW (run record "Power breakdown of release 4.0") found 1,409 registers on the free clock and the group select stepping in every cycle of a workload whose lanes work in 9.4% of its cycles. Clock gates on the lanes' pipelines and on the correlator's total and sum, the difference data, the bank addresses, the pixel data register and the west port registers, the group select held outside the lane window, A_REN from the read enable, the address registers gated and each bank's write data held at the source took the workload to 12.6 mW in sign-off's power check and 20.0 mW with the SRAM pins as driven (run record "Levers of release 5.0"). The RTL freeze is commit 4bb610a, and ``make lockstep`` compares the RTL with release 4.0's at every port in every cycle. The trial called for the macros' clocks to be aimed at their own capture registers, for the flow's routed timing to read the slow and fast corners with sign-off's wire capacitance, and for the cascade port registers to be placed along their edges (run records "Trial of release 5.0" and "Cascade port registers"). Release 5.0 is commit 324c441, whose release run from a clean checkout gave SIGNOFF PASS (run record "Release 5.0"); the README gives its figures against release 4.0's. Release 4.0 builds from commit f7a8a90, and its lock check can no longer pass there, since its tree lacks release 5.0's locked limits (not run on that commit).

Release 5.0's figures, from its recording run on the layout of commit 566febc and the release run from a clean checkout of 324c441, which repeated its GDS byte for byte (run record "Release 5.0"), against the specification's bars, release 5.0's and release 4.0's figures:

.. csv-table::
   :header: "target", "specification 117.5 MHz", "release 5.0's bars", "release 5.0", "release 4.0", "source"

   "power on the workload, typical corner", "not specified", "at most 32.0 mW", "12.6 mW; 20.0 mW with the SRAM pins as driven", "35.6 mW; 36.4 mW", "sign-off power, ``make power-as-driven``"
   "idle power, typical corner", "not specified", "not specified", "5.06 mW enabled and waiting for a swath, 5.37 mW with CTRL.enable 0 after reset", "27.1 mW, 15.1 mW", "``make power-idle``"
   "die area", "4:1 outline fixed at RTL freeze", "at most 2,867,740 µm², 4:1", "3386.88 × 846.72 µm, 2,867,739 µm²; 63.8% at the floorplan, 69.1% routed", "the same outline; 62.9%, 67.3%", "sign-off goals, ``scripts/check_floorplan.tcl``"
   "core clock, setup at the slow corner (1.08 V, 125 C)", "8.51 ns, 250 ps uncertainty, 5% OCV", "7.50 ns, the same uncertainty and OCV", "+0.167 ns", "+0.279 ns", "sign-off slack"
   "read path, SRAM to capture register", "within the core period", "within the core period", "+0.157 ns on sign-off's extraction", "+0.277 ns", "``scripts/path_report.tcl``"
   "hold at the slow and fast corners", "50 ps uncertainty", "the same", "+0.263 ns, +0.081 ns; 2,084 hold cells, all delay cells", "+0.284 ns, +0.078 ns; 694", "sign-off slack"
   "fabric clock and scan shift", "62.5 MHz, 480 ps uncertainty; 25 MHz in ``shift``", "the same", "every mode and corner met; ``shift`` setup +0.931 ns, hold +0.081 ns", "``shift`` +0.518 ns, +0.108 ns", "sign-off slack"
   "bound on crossings and asynchronous inputs", "8.51 ns", "7.50 ns", "+0.930 ns fabric to core, +5.094 ns core to fabric", "+0.518 ns, +5.341 ns", "path report"
   "port budgets (pixel 3.0 ns, difference 3.4 ns, cascade 3.0 ns, AHB-Lite 7.2 ns)", "as stated, ``east_*`` output delay 5.51 ns", "the same, ``east_*`` output delay 4.50 ns", "met; ``east_*`` +1.616 ns, differences +1.159 ns; skew at port registers 0.117 ns (``clk``)", "met; ``east_*`` +0.236 ns; 0.105 ns", "sign-off sdc, slack and clocks, path report"
   "cascade port registers", "registered at the port", "within 100 µm of their pins", "at most 87.1 µm", "up to 3,009 µm", "``scripts/check_floorplan.tcl``"
   "test ports in ``func``", "4.25 ns", "3.75 ns, ``scan_in[8]`` and ``scan_out[8]`` 4.25 ns", "``scan_out`` +1.730 ns", "+1.591 ns", "path report"
   "A_BIST_EN at the SRAMs", "8.11 ns", "7.10 ns", "+5.373 ns", "+5.601 ns", "path report"
   "clock insertion delay at the slow corner", "2.0 to 2.7 ns, skew 0.6 ns", "the same, 0.15 ns inside each end", "``clk`` 2.174 to 2.536 ns (0.362 ns), SRAM clock pins at the early end; 2.258 to 2.699 ns on sign-off's slow SPEF", "2.219 to 2.542 ns on the flow's nominal extraction; 2.328 to 2.683 ns on sign-off's slow SPEF", "``scripts/clock_insertion.tcl``"
   "modes, full scan, clock gating throughout", "functional and scan shift", "the same", "both modes signed off; 9 chains of 5,794 flip-flops; 145 clock gates over 5,620 flip-flops", "5,273 flip-flops; 112 gates over 3,864", "sign-off slack, ``scripts/scan_shift``"
   "pin edges, cascade pin offsets, layers, pin map", "as stated, the released pin map", "the compact map", "0 differences in 263 pins against the compact map; 168 of 168 read north pins reached", "the same", "``scripts/compare_pins.py``, ``scripts/port_access.py``"
   "static IR drop per rail", "3%", "the same", "0.082% (0.99 mV) on the workload; memory test 0.084%; placed database with the memory test 0.323% (own check)", "0.057%, 0.058%; 0.205%", "sign-off ir, ``make mbist-power``, ``make power-mbist-placed``"
   "memory test power, typical corner", "not specified", "at most release 4.0's 98.4 mW", "88.0 mW", "98.4 mW", "``make mbist-power``"
   "Liberty models against flat extracted timing", "every port arc within 5% or 50 ps", "the same", "worst arc 0.011 ns off, 5,024 arcs in five models", "0.011 ns", "``scripts/check_liberty``"
   "throughput", "76 cycles a row, 396 million pixels a second", "76 cycles a row, 449 million pixels a second", "76 cycles a row", "the same", "bench run ``workload``"
   "ports against release 4.0's RTL", "not specified", "equal in every cycle", "equal at every port in 14 runs, 1,279,471 ``clk`` cycles", "not run", "``make lockstep``"
   "size", "about 31,000 cells", "the same", "25,363 logic cells (26,561 after synthesis); 40,260 placed", "25,958; 39,587", "sign-off size"
   "DRC, LVS, antennas, routing", "clean", "the same", "0 markers, LVS clean, 0 antenna and router violations; the kit's whole deck: main and extra rules clean, its density rules 12 rules with 52 markers, as a block without fill must", "the same; density 12 rules with 60 markers", "sign-off; ``make full-drc``"
   "coverage; mutants", "90% of lines and branches; 85% of 30, 70% of 20 in control logic", "the same", "99.66% of lines, 99.06% of branches; 29 of 30, 16 of 20", "99.65%, 99.04%; 28 of 30, 16 of 20", "sign-off coverage and mutants"
   "scan shift, four-state simulation", "every chain shifts, no control output unknown after reset", "the same", "9 chains, 5,794 flops; 0 unknown samples on 11 control outputs", "5,273 flops; the same", "``scripts/scan_shift``, ``scripts/four_state_sim``"


Release 4.0
-----------

Release 4.0 is the compact outline: release 3.0's RTL (the grade's RTL freeze, 5379c68), function, testbench, clocks, modes, ports and limits, signed off at the 133 MHz grade in the smallest 4:1 outline that the SRAM rows and the north pins allow, 224 rows or 3386.88 × 846.72 µm (2,867,739 µm², 15.7% less than release 3.0), under ``signoff/colusa_c2c_compact.toml`` (design plan, section Release 4.0: the compact outline). ID stays 0xC2C00404. The outline and every pin offset change, so it does not replace release 3.0 in place; its pin map is a new released map with release 3.0's pin names, edges, layers and order (``doc/colusa_c2c_compact_pins.csv``). Release 4.0 is commit f7a8a90, whose release run from a clean checkout gave SIGNOFF PASS under the compact configuration, 30 checks with the record compared, and passed every own script (run record "Release 4.0"); the README gives its figures against release 3.0's. The trial at 224 rows met every class with the read path at +0.138 ns (run record "Trial of the compact outline at 224 rows"), and the closure placed each macro's capture registers in a region 80 µm deep along its pin edge, gave each tied input its own tie cell and made setup repair's hold buffers delay cells, which took the read path to +0.277 ns and sign-off's setup to +0.279 ns (run record "Closure of the compact outline"). Release 3.0 builds from commit e8fa0f2, and its lock check can no longer pass there, since its tree lacks the compact outline's locked limits (not run on that commit).

Release 4.0's figures, from ``make signoff --record`` on the layout of commit 1c81809 and the release run from a clean checkout of f7a8a90, which repeated its GDS byte for byte (run record "Release 4.0"), against the specification's and the compact outline's bars:

.. csv-table::
   :header: "target", "specification 117.5 MHz", "compact outline, 133 MHz grade", "release 4.0", "source"

   "die area", "4:1 outline fixed at RTL freeze", "at most 2,867,740 µm², 4:1", "3386.88 × 846.72 µm, 2,867,739 µm²; 62.9% at the floorplan, 67.3% routed", "sign-off goals, ``scripts/check_floorplan.tcl``"
   "core clock, setup at the slow corner (1.08 V, 125 C)", "8.51 ns, 250 ps uncertainty, 5% OCV", "7.50 ns, the same uncertainty and OCV", "+0.279 ns", "sign-off slack"
   "read path, SRAM to capture register", "within the core period", "within the core period", "+0.277 ns on sign-off's extraction (trial +0.138 ns)", "``scripts/path_report.tcl``"
   "hold at the slow and fast corners", "50 ps uncertainty", "the same", "+0.284 ns, +0.078 ns; 694 hold cells, all delay cells", "sign-off slack"
   "fabric clock and scan shift", "62.5 MHz, 480 ps uncertainty; 25 MHz in ``shift``", "the same", "every mode and corner met; ``shift`` setup +0.518 ns, hold +0.108 ns", "sign-off slack"
   "bound on crossings and asynchronous inputs", "8.51 ns", "7.50 ns", "+0.518 ns fabric to core, +5.341 ns core to fabric", "sign-off slack, path report"
   "port budgets (pixel 3.0 ns, difference 3.4 ns, cascade 3.0 ns, AHB-Lite 7.2 ns)", "as stated, ``east_*`` output delay 5.51 ns", "the same, ``east_*`` output delay 4.50 ns", "met, ``east_*`` +0.339 ns; skew at port registers 0.105 ns (``clk``), 0.016 ns (``hclk``)", "sign-off sdc, slack and clocks"
   "test ports in ``func``", "4.25 ns", "3.75 ns, ``scan_in[8]`` and ``scan_out[8]`` 4.25 ns", "``scan_out`` +1.591 ns", "sign-off sdc, path report"
   "A_BIST_EN at the SRAMs", "8.11 ns", "7.10 ns", "+5.601 ns", "path report"
   "clock insertion delay at the slow corner", "2.0 to 2.7 ns, skew 0.6 ns", "the same, 0.15 ns inside each end", "``clk`` 2.219 to 2.542 ns (0.323 ns), SRAM clock pins at the early end", "``scripts/clock_insertion.tcl``"
   "modes, full scan, clock gating throughout", "functional and scan shift", "the same", "both modes signed off; 9 chains of 5,273 flip-flops (647 or 648 on ``clk``, 92 on ``hclk``); 112 clock gates over 3,864 flip-flops", "sign-off slack, ``scripts/scan_shift``"
   "pin edges, cascade pin offsets, layers, pin map", "as stated, the released pin map", "the same edges, layers and order; the compact map", "0 differences in 263 pins against the compact map, names, edges, layers and order those of release 3.0; 168 of 168 read north pins reached by the router", "``scripts/compare_pins.py``, ``scripts/port_access.py``"
   "static IR drop per rail", "3%", "the same", "0.057% (0.68 mV) on the workload, 0.058% with the memory test; placed database with the memory test 0.205% (own check)", "sign-off ir, ``make mbist-power``, ``make power-mbist-placed``"
   "Liberty models against flat extracted timing", "every port arc within 5% or 50 ps", "the same", "worst arc 0.011 ns off, 5,024 arcs in five models", "``scripts/check_liberty``"
   "throughput", "76 cycles a row, 396 million pixels a second", "76 cycles a row, 449 million pixels a second", "76 cycles a row", "bench run ``workload``"
   "wait states of a quiet core register access", "5 or 6", "4 to 6", "4 to 6; four in all 287 of 4,160 accesses whose timing allows them", "``make wait-states``"
   "size", "about 31,000 cells", "the same", "25,958 logic cells (27,184 after synthesis); 39,587 placed with a tie cell for each of 3,329 tied inputs; 689 spare cells free", "sign-off size"
   "DRC, LVS, antennas, routing", "clean", "the same", "0 markers, LVS clean, 0 antenna and router violations; the kit's whole deck: main and extra rules clean, its density rules 12 rules with 60 markers, as a block without fill must (``make full-drc``)", "sign-off; ``make full-drc``"
   "coverage; mutants", "90% of lines and branches; 85% of 30, 70% of 20 in control logic", "the same", "99.65% of lines, 99.04% of branches; 28 of 30, 16 of 20", "sign-off coverage and mutants"
   "scan shift, four-state simulation", "every chain shifts, no control output unknown after reset", "the same", "9 chains, 5,273 flops; 0 unknown samples on 11 control outputs", "``scripts/scan_shift``, ``scripts/four_state_sim``"
   "power, typical corner", "not specified", "not specified", "35.6 mW on the workload, 98.4 mW during the memory test (72.7 mW in the SRAMs)", "sign-off power, ``make mbist-power``"
   "memory test run", "12,298 cycles, 104.7 µs", "12,298 cycles, 92.2 µs", "12,298 cycles (92.2 µs); the bench's figure 12,307", "bench run ``mbist``"

Release 3.0
-----------

Release 3.0 is the 133 MHz grade of the block: release 2.1's function, with ECO 2 taken into the RTL, the reference model and the testbench (5379c68), signed off with ``clk`` at 133.3 MHz (7.50 ns) at the slow corner in release 2.x's outline, pin map, layers, grid and clock window (design plan, section 133 MHz grade). ID stays 0xC2C00404. Release 3.0 is commit e8fa0f2, whose release run from a clean checkout gave SIGNOFF PASS under the grade's configuration (run record "Release 3.0"). The trial of release 2.1's RTL at 7.50 ns called for no RTL change, so the grade's RTL freeze is commit 5379c68 (run record "Trial of release 2.1's RTL at 7.50 ns"). The grade was closed by the clock around the read path: each SRAM's clock pins hang on the leaf of their capture registers' clock gates and lead the latest register by 0.33 ns on the routed wires, which took the read path from +0.188 to +0.291 ns (run record "Closure of the read path at 7.50 ns").

Release 3.0's figures, from ``make signoff`` on commit 581d9f8 and the release run from a clean checkout of e8fa0f2, which repeated its GDS byte for byte (run record "Release 3.0"), against the specification's and the grade's bars:

.. csv-table::
   :header: "target", "specification 117.5 MHz", "133 MHz grade", "release 3.0", "source"

   "core clock, setup at the slow corner (1.08 V, 125 C)", "8.51 ns, 250 ps uncertainty, 5% OCV", "7.50 ns, the same uncertainty and OCV", "+0.291 ns", "sign-off slack"
   "read path, SRAM to capture register", "within the core period", "within the core period", "+0.285 ns on sign-off's extraction (trial before the clock changes +0.182 ns)", "``build/colusa_c2c/reports/path_classes.tsv``"
   "hold at the slow and fast corners", "50 ps uncertainty", "the same", "+0.309 ns (slow), +0.098 ns (fast)", "sign-off slack"
   "fabric clock and scan shift", "62.5 MHz, 480 ps uncertainty; 25 MHz in ``shift``", "the same", "every mode and corner met; ``shift`` setup +1.440 ns, hold +0.098 ns", "sign-off slack"
   "bound on crossings and asynchronous inputs", "8.51 ns", "7.50 ns", "+1.592 ns fabric to core, +5.640 ns core to fabric", "sign-off slack"
   "port budgets (pixel 3.0 ns, difference 3.4 ns, cascade 3.0 ns, AHB-Lite 7.2 ns)", "as stated, ``east_*`` arriving within 3.0 ns (output delay 5.51 ns)", "the same (``east_*`` output delay 4.50 ns)", "met, ``east_*`` +0.842 ns; skew at port registers 0.141 ns (``clk``), 0.025 ns (``hclk``)", "sign-off sdc and clocks"
   "test ports in ``func``", "4.25 ns", "3.75 ns, ``scan_in[8]`` and ``scan_out[8]`` 4.25 ns", "``scan_out`` +2.140 ns", "sign-off sdc and slack"
   "A_BIST_EN at the SRAMs", "8.11 ns", "7.10 ns", "+4.904 ns", "sign-off slack"
   "clock insertion delay at the slow corner", "2.0 to 2.7 ns, skew 0.6 ns", "the same, 0.15 ns inside each end", "``clk`` 2.190 to 2.508 ns (0.318 ns), SRAM clock pins at the early end and capture registers late", "``scripts/clock_insertion.tcl``"
   "modes, full scan, clock gating throughout", "functional and scan shift", "the same", "both modes signed off; 9 chains of 5,273 flip-flops (8 of 647 or 648 on ``clk``, 92 on ``hclk``); 112 clock gates over 3,864 flip-flops (73.3%)", "sign-off slack, ``scripts/scan_shift``, ``scripts/gated_flops.py``"
   "outline", "4:1, 3689.28 × 922.32 µm from RTL freeze", "the same", "die-area goal met; 52.9% at the floorplan, 56.0% routed", "sign-off goals, ``scripts/check_floorplan.tcl``"
   "pin edges, cascade pin offsets, layers, pin map", "as stated, the released pin map", "the same", "0 differences in 263 pins; signals on Metal2 to Metal5, grid up to TopMetal1", "``scripts/check_floorplan.tcl``, ``scripts/compare_pins.py``"
   "static IR drop per rail", "3%", "the same", "0.060% (0.71 mV) on the workload, 0.055% with the memory test; placed database with the memory test 0.252% (own check)", "sign-off ir, ``make mbist-power``, ``make power-mbist-placed``"
   "Liberty models against flat extracted timing", "every port arc within 5% or 50 ps", "the same", "worst arc 0.012 ns off, 5,024 arcs in five models", "``scripts/check_liberty``"
   "throughput", "76 cycles a row, 396 million pixels a second", "76 cycles a row, 449 million pixels a second", "76 cycles a row", "bench run ``workload``"
   "wait states of a quiet core register access", "5 or 6", "4 to 6", "4 to 6 in 4,160 quiet accesses", "``make wait-states``"
   "size", "about 31,000 cells", "the same", "25,958 logic cells (27,184 after synthesis with buffers and ties); 37,103 placed, 676 spare cells free", "sign-off size"
   "DRC, LVS, antennas, routing", "clean", "the same", "0 markers, LVS clean, 0 antenna and router violations; the kit's whole deck: main and extra rules clean, its density rules 13 rules with 88 markers, as a block without fill must (``make full-drc``, run record ""Release 3.0"")", "sign-off; ``make full-drc``"
   "coverage; mutants", "90% of lines and branches; 85% of 30, 70% of 20 in control logic", "the same", "99.65% of lines, 99.04% of branches; 28 of 30, 16 of 20", "sign-off coverage and mutants"
   "scan shift, four-state simulation", "every chain shifts, no control output unknown after reset", "the same", "9 chains, 5,273 flops; 0 unknown samples on 11 control outputs", "``scripts/scan_shift``, ``scripts/four_state_sim``"
   "power, typical corner", "not specified", "not specified", "36.0 mW on the workload, 99.0 mW during the memory test (72.7 mW in the SRAMs)", "sign-off power, ``make mbist-power``"
   "memory test run", "12,298 cycles, 104.7 µs", "12,298 cycles, 92.2 µs", "12,298 cycles (92.2 µs); the bench's figure 12,307", "bench run ``mbist``"

Release 2.1
-----------

Release 2.1 is commit a20fb37: release 2.0 with ECO 2, a metal-only change of release 2.0's routed layout made with release 2.0's spare cells. Every cell of release 2.0's layout, fill included, kept its place and master. 15 of the 676 spare gates and flip-flops, in 8 of the 52 groups, carry the new logic, 661 stay free, and 46 nets were routed again. Metal1 to Metal5 and Via1 to Via4 changed, and the base layers, TopVia1, TopMetal1, TopVia2, TopMetal2, the pins and the grid above Metal5 did not. In that commit ``make signoff`` builds release 2.0 from the RTL, applies the ECO to its final database in ``build/colusa_c2c_eco2`` and signs both off. From a clean checkout, with the release bars, it gave SIGNOFF PASS for release 2.0 (30 checks) and for ECO 2 (31 checks, the frozen table and goals included), both with the record compared and both GDS files byte-identical to the recording run's, and every own script passed on both layouts, in 60 minutes (run record "Release 2.1"). The commits after it up to d33d6ca changed only documents, run records, and the picture of the ECO's nets with its make target and script.

Software that enables tracking could not tell that the pitch correction had hit its one-row limit: CORRECTION shows -32 or +32 only while C stays there, so a hit between two polls was lost, and a PITCH off by more than a row looked like a large but valid correction. STATUS bit 3, ``clamped``, is set in the core cycle in which the correction register takes a step that the limit cut (tracking on, a finished row's step, the stepped value beyond -32 or +32; the set-up of a swath's first center row sets nothing), cleared by writing 1 and by a core reset, kept by a fabric reset, and a set wins over a clearing write in the same cycle (``doc/interface.rst``). ID revision 4 tells the parts apart.

The change came after release 2.0, so it was made as a released block is mended (design plan, section ECO 2). In commit a20fb37 ``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/model.patch`` are applied by make to a copy of the sources under ``build/colusa_c2c_eco2/src``. The copy is synthesized with release 2.0's script, and ``eco/derive_patch.py`` derives the gate-level patch from the two syntheses, tries each changed next state as the old one joined with one proved term before copying cells, and maps the new gates onto the spare kinds, each on the free spare nearest to the signals it joins. The flag is a spare scan flip-flop, reset by the core reset, clocked from the nearest leaf of ``clk``'s tree that no clock gate feeds and that has room under the fanout limit of 8, and stitched into scan chain 6 between two flip-flops of that leaf. ``eco/apply.tcl`` joins the spares on release 2.0's final database, cuts no cell, and routes only the nets whose pins change. The plan (run record "ECO 2 plan") was written before the first run and revised once: the router moved two neighbouring nets to reach two spares' pins, so the nets-rerouted goal went from 44 to 46. ``signoff/colusa_c2c_eco2.toml`` signs the ECO off with the same locked limits, a frozen table against release 2.0's final DEF (base layers, pins, pin order, outline, ports, the clock tree with the one new sink, and TopVia1 to TopMetal2) and the plan's goals. The bench's run ``clamped`` joined run ``chain`` in the patched copy (run record "Function checks of ECO 2"). Release 3.0 makes the same change in its RTL, testbench and model, so main no longer has ``eco/``.

.. image:: figures/eco2_nets.png
   :width: 800
   :alt: ECO 2's area between x 1550 and 2800 µm, with the 46 nets that the ECO routed again highlighted, from the register file in the central gap east to the flag's flip-flop in spare column 11

The picture shows the 46 nets that ECO 2 routed again, on the final layout of release 2.1's recording run (run record "ECO 2 sign-off"). It was generated by ``make eco-picture``, whose target (``eco/eco.mk``) and script (``scripts/eco_picture.tcl``) read that layout's final DEF and the ECO's patch record. Both are in the tree of commit ccef66c, and main, which no longer builds ECO 2's layout, has no such target.

The figures of releases 2.1 and 2.0 are below. Release 2.1's come from ``signoff run --record`` on commit 8f9461b, whose GDS the release run repeated (run record "ECO 2 sign-off"), and release 2.0's from its own recording run (run record "Sign-off of release 2.0"). Every target of the specification was closed in both, and so were ECO 2's frozen table and goals (0 cells added, removed, moved or resized, at most 46 nets, TopVia1 to TopMetal2 held, one new clock sink), the memory test with its review cases, the power and drop case with the memory test's activity on the final layout, the spare-cell grid, the pin contract, the hand-off views of both releases in both modes with the Liberty check on all five models, the comparison of the bench's SRAM model with the kit's (run record "SRAM model against the kit's model"), and the kit's whole DRC deck on both GDS files, whose main and extra rules are clean (run record "The kit's whole DRC deck on release 2.0", run record "ECO 2 sign-off"). Open were the memory test's power and drop on the placed database, which sign-off's checks cannot read and the project's own check judges in their place (``signoff/pending``), and the kit's density rules, which a block without fill cannot meet and the chip's fill must.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.1
     - release 2.0
     - source
   * - core clock, setup at the slow corner (1.08 V, 125 C)
     - 117.5 MHz (8.51 ns), 250 ps uncertainty, 5% OCV
     - slack +0.994 ns
     - slack +0.994 ns
     - sign-off slack
   * - hold at the slow and fast corners
     - 50 ps uncertainty
     - slack +0.344 ns (slow), +0.088 ns (fast)
     - the same
     - sign-off slack
   * - fabric clock and scan shift
     - 62.5 MHz, 480 ps uncertainty; 25 MHz in ``shift``
     - every mode and corner met; ``shift`` setup +1.336 ns (the crossing bound, below), hold +0.089 ns
     - every mode and corner met; ``shift`` setup +1.913 ns, hold +0.088 ns
     - sign-off slack
   * - port budgets (pixel 3.0 ns, difference 3.4 ns, cascade 3.0 ns, AHB-Lite 7.2 ns)
     - as stated, from the mean clock arrival
     - held by the constraints, with a -0.5 ns minimum on the west inputs for skew between abutted copies; skew at port registers 0.068 ns
     - the same
     - sign-off sdc and clocks
   * - clock insertion delay at the slow corner
     - 2.0 to 2.7 ns, skew 0.6 ns
     - ``clk`` 2.166 to 2.527 ns (skew 0.361 ns) at 5,197 sinks, the ECO's flip-flop at 2.406 ns; ``hclk`` 2.345 to 2.360 ns; at least 0.15 ns inside each end
     - ``clk`` 2.166 to 2.527 ns at 5,196 sinks, the 16 SRAM clock pins (A_CLK and A_BIST_CLK) included
     - ``scripts/clock_insertion.tcl``
   * - modes, full scan, clock gating throughout
     - functional and scan shift
     - both modes signed off; 9 chains of 5,273 scan flip-flops (chains 1, 3, 5, 6 and 7 of 648, 0, 2 and 4 of 647, and 8 of 92); 112 clock gates over 3,864 flip-flops (73.3%); 103 spare flip-flops in no chain
     - 9 chains of 5,272; 112 gates over 3,864
     - sign-off slack, ``scripts/scan_shift``, ``scripts/gated_flops.py``
   * - outline
     - 4:1, long edges north and south, 52% utilization, fixed at RTL freeze
     - 3689.28 × 922.32 µm (die-area goal 3,402,697 µm² met); 55.3% routed
     - the same
     - sign-off goals, ``scripts/check_floorplan.tcl``, ``scripts/check_budgets.py``
   * - pin edges, cascade pin offsets, layers, pin map
     - as stated, unchanged from release 1.x
     - met; LEF pins and pin map equal the released pin map (263 pins); signals on Metal2 to Metal5, grid up to TopMetal1
     - met
     - ``scripts/check_floorplan.tcl``, ``scripts/compare_pins.py``, sign-off routing
   * - static IR drop per rail
     - 3%
     - 0.046% (0.55 mV) on the functional workload
     - 0.046% on the workload, 0.041% (0.50 mV) with the memory test's activity; placed database with the memory test 0.182% (own check)
     - sign-off ir, ``make mbist-power``, ``make power-mbist-placed``
   * - Liberty models against flat extracted timing
     - every port arc within 5% or 50 ps, slow, typical and fast
     - worst arc 0.010 ns off, 5,024 arcs in the three functional and two shift models
     - the same
     - ``scripts/check_liberty``, views from sign-off's extraction
   * - throughput
     - 76 cycles a row
     - 76 cycles a row
     - 76 cycles a row
     - bench run ``workload``
   * - size
     - about 31,000 cells
     - 26,006 logic cells after synthesis of the patched RTL, which the ECO's netlist is proved equal to; 34,720 placed, release 2.0's cells in their places
     - 26,108 after synthesis; 34,720 routed, of which 33,836 logic and 884 spare cells (13,303 µm², 2.1%)
     - sign-off size, ``scripts/check_budgets.py``, ``scripts/check_floorplan.tcl``
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers, LVS clean, 0 antenna and router violations; the kit's extra rules clean too
     - the same
     - sign-off drc, lvs, antenna, routing; ``make full-drc``, ``make eco-full-drc``
   * - coverage
     - 90% of lines and branches
     - 99.65% of lines, 99.04% of branches
     - the same
     - sign-off coverage
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - sign-off mutants
   * - scan shift, four-state simulation
     - every chain shifts, no control output unknown after reset
     - 9 chains, 5,273 flops; 0 unknown samples on 11 control outputs
     - 9 chains, 5,272 flops; the same
     - ``scripts/scan_shift``, ``scripts/four_state_sim``
   * - power, typical corner
     - not specified
     - 30.8 mW on the workload
     - 30.8 mW on the workload; 86.6 mW during the memory test, 64.2 mW of it in the SRAMs
     - sign-off power, ``make mbist-power``
   * - memory test
     - March C- on two backgrounds and a mask element, every SRAM at speed
     - as release 2.0: 12,298 cycles (104.7 µs) a run; the bench's figure 12,304
     - 12,298 cycles (104.7 µs) a run; the bench measures 12,304 from the start write to the read that shows done; 8 fault classes found with the model's record
     - bench runs ``mbist``, ``mbist_faults,mbist_rules``

Release 2.0
-----------

Release 2.0 is commit 5a01081, which built byte for byte from main until ECO 2 went into the RTL (GDS sha256 31326d84…, run record "Release 2.0"). Release 1.0 listed as a weakness that no memory test reached the SRAMs, whose BIST inputs were tied low, and every later fix needed all layers, because the layout had no spare cells. Release 2.0 is a new revision of the RTL that adds both and takes ECO 1 in.

The memory test (design plan, section Memory test; interface document, section Memory test) is a controller, ``c2c_mbist``, beside the register file and a collar, ``c2c_mbist_collar``, at the pin edge of each macro. It runs March C- with a solid and a physical checkerboard background, derived from the datasheet's address and column scrambling, and then a mask element, 12,288 operations on all eight macros in lockstep and 12,298 cycles with the two-cycle guards around each change of A_BIST_EN. A collar compares the word after the bank's capture register, so the read path from A_DOUT keeps its logic and load (+0.992 ns against release 1.x's +1.018 ns, the 26 ps explained in run record "Sign-off of release 2.0"). A run draws 86.6 mW against 30.8 mW on the functional workload. The controller and collars add 2,403 cells and 380 flip-flops, all behind their own clock gates and in the nine chains.

The spare cells are 52 groups on a grid over the central band and in the central gaps, each of two inverters, two NAND2, two NOR2, an AND2, an OR2, a MUX2, an A21OI, an XOR2 and two scan flip-flops with reset, with four tie cells for their inputs: 676 spare gates and flip-flops and 208 ties, 884 cells in all and 2.1% of the standard-cell area. Every logic cell lies within 151.4 µm of a group. They are placed by ``flow/spares.tcl`` after the first global placement and kept out of the scan chains, the clock tree and the counts of gated flip-flops and chain lengths (run record "Spare cells and the pin contract").

Release 1.1
-----------

Release 1.1 is commit 19ddd0d, release 1.0 with ECO 1 (run record "Release 1.1"). With GAIN at release 1.0's reset value 4, row-sum noise on a featureless area walks the correction by several 1/32-row steps, so software that enables tracking without writing GAIN gets a wandering pitch. ECO 1 makes GAIN reset to 7, in the register and in the three copies that the row sequencer resets, and raises ID's revision to 2 so that software can tell the parts apart. Ports, pins, the register map and every other behaviour are those of release 1.0 (``doc/interface.rst`` gives the reset values of both releases, ``doc/integration.rst`` what the chip sees).

The change was an ECO on release 1.0's final routed database, which left release 1.0's RTL, testbench, model and scripts unchanged. In commit 19ddd0d ``eco/`` holds the RTL, bench and model patches, which make applies to a copy of the sources under ``build/colusa_c2c_eco/src``, the derivation of the gate-level patch from the synthesis of that copy and release 1.0's (``eco/derive_patch.py``), the stage that applies it to release 1.0's final database with every other cell held (``eco/apply.tcl``), and the comparison of the ECO's pins with release 1.0's. The patch keeps the eight changed GAIN flip-flops in place and in their chains, inverted behind two inverters as synthesis keeps a register that resets to 1, adds two gates for the ID bits and removes the two old ones: 12 cells added, 2 removed, 31 nets rerouted. ``signoff/colusa_c2c_eco.toml`` signs it off with the same locked limits, a frozen table against release 1.0's final layout and those counts as goals. The bench's bound on the correction's walk on a featureless area tightened from 12 steps to one, from the model's figure at GAIN 7 (run record "Function checks of ECO 1"). In release 1.1 the eight flip-flops of GAIN bits 0 and 1 hold their bit inverted, so a value captured from them in scan test comes out inverted against release 1.0. Release 2.0 makes the same change in its RTL, testbench and model. It is synthesized from that RTL, so its scan flip-flops and chains differ from release 1.x's anyway, and no pattern set depends on either.

RTL freeze
----------

The RTL was frozen at commit eb6671f. The outline is fixed from it: 514,451 µm² of standard cells after scan insertion and 1,200,819 µm² of SRAM over a core of 3,300,887 µm² (52.0% at the floorplan) give a die of 3689.28 by 922.32 µm, 3,402,697 µm², which the locked limits now carry as a goal. From there an RTL change needs a reason from a report, a review or a failing test, written in its commit. Three changes answered cases of the second review of the plan: the correlator's gradient sign from the outer taps (8d5647a), PITCH and GAIN captured at ``pix_sof`` (bf85ef8) and the held west count of the count chain (4638d2d). Four more answered the closure reading: the AHB-Lite slave deciding only from a two-flop copy of the core reset state (8a767b8), with the request line blocked at once by a core reset (91fa822), clock gating throughout (741c0eb) and the clock gate wrapper's assertions (8a96591), the last change of release 1.0. The outline stayed as fixed, and the gated design takes 51.2% of it. Release 2.0 changes the RTL for the weakness that release 1.0 listed, no memory test of the SRAMs, and takes in ECO 1 (7f86682, with the controller, the collars and ID revision 3). It keeps the outline, at 55.3% routed. Release 3.0 takes ECO 2 into the RTL (5379c68) and keeps the outline.

Release 1.0 is commit 5d7b0fe, whose RTL is that of 8a96591, and it builds and signs off from that commit (run record "Release 1.0").
