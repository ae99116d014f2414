Runs
====

One line for each run of the flow that decided something. Setup figures are at the slow
corner (1.08 V, 125 C) with 5% derates and the setup uncertainty, on ideal clocks before the
clock tree. Hold is timed from the clock tree on, at the worse of the slow and fast corners,
overflow from global routing on and DRC from detailed routing on, so their columns stay
empty until a run reaches those stages. Runs that reached sign-off give its figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - die (um)
     - cells (um²)
   * - `first placement <01_first_placement.rst>`_
     - eb6671f
     - detailed placement
     - 0.690
     - 0.000
     -
     -
     -
     - 3689.28 × 922.32
     - 514,451 after scan insertion
   * - `port buffers <02_port_buffers.rst>`_
     - eb6671f
     - detailed placement
     - 0.673
     - 0.000
     -
     -
     -
     - 3689.28 × 922.32
     - 514,451 after scan insertion
   * - `first sign-off <03_first_signoff.rst>`_
     - eb6671f
     - sign-off, whole run
     - -0.015
     - -0.082
     - +0.015
     - 0
     - 0
     - 3689.28 × 922.32
     - 576,460 routed
   * - `scan inputs and margins <04_scan_inputs_and_margins.rst>`_
     - eb6671f
     - sign-off, whole run
     - +0.040
     - 0.000
     - +0.043
     - 0
     - 0
     - 3689.28 × 922.32
     - 575,938 routed
   * - `sign-off with the crossings listed <05_signoff_with_crossings.rst>`_
     - eb6671f
     - sign-off, whole run
     - +0.749
     - 0.000
     - +0.043
     - 0
     - 0
     - 3689.28 × 922.32
     - 575,938 routed
   * - `SRAM output limit <06_sram_output_limit.rst>`_ (trial, not adopted)
     - eb6671f
     - sign-off, timing checks only
     - +0.675
     - 0.000
     - +0.040
     - 0
     -
     - 3689.28 × 922.32
     -
   * - `whole sign-off from a clean checkout <07_release_signoff.rst>`_
     - eb6671f
     - sign-off, whole run, SIGNOFF PASS
     - +0.749
     - 0.000
     - +0.043
     - 0
     - 0
     - 3689.28 × 922.32
     - 575,938 routed
   * - `timing ECO stage <09_eco_stage.rst>`_
     - eb6671f
     - final DEF through the ECO stage, nothing to repair
     - +0.123
     - 0.000
     - +0.058
     - 0
     - 0
     - 3689.28 × 922.32
     - 575,938 routed
   * - `whole sign-off of the final flow <10_final_signoff.rst>`_
     - eb6671f
     - sign-off, whole run, SIGNOFF PASS, record compared
     - +0.749
     - 0.000
     - +0.043
     - 0
     - 0
     - 3689.28 × 922.32
     - 575,938 routed
   * - `layout of the review fixes <11_review_cases.rst>`_
     - 4638d2d
     - routed, sign-off slack and electrical, clock insertion missed (1.994 ns)
     - +0.671
     - 0.000
     - +0.021
     - 0
     - 0
     - 3689.28 × 922.32
     - 584,135 routed (flow's count)
   * - `whole sign-off after the review fixes <12_review_signoff.rst>`_
     - 4638d2d
     - sign-off, whole run, SIGNOFF PASS, figures recorded
     - +0.868
     - 0.000
     - +0.036
     - 0
     - 0
     - 3689.28 × 922.32
     - 585,921 routed
   * - `sign-off after the review fixes, record compared <13_review_signoff_compared.rst>`_
     - 4638d2d
     - sign-off, whole run, SIGNOFF PASS, record compared
     - +0.868
     - 0.000
     - +0.036
     - 0
     - 0
     - 3689.28 × 922.32
     - 585,921 routed
   * - `kit's whole DRC deck <14_full_drc_deck.rst>`_
     - 4638d2d
     - DRC alone on the final GDS, main, extra and density rules
     -
     -
     -
     -
     - 90 (density only)
     - 3689.28 × 922.32
     -
   * - `clock gating <15_clock_gating.rst>`_
     - 8a96591
     - routed layout, sign-off power only
     -
     -
     -
     -
     -
     - 3689.28 × 922.32
     - 1,619,520 after synthesis, SRAMs included
   * - `testbench on the restated reset windows <16_bench_reset_windows.rst>`_
     - 8a96591
     - sign-off lock, design, bench, coverage and mutants only, PARTIAL
     -
     -
     -
     -
     -
     -
     -
   * - `sign-off of the closure <17_closure_signoff.rst>`_
     - 8a96591
     - sign-off, whole run, SIGNOFF PASS, figures recorded
     - +1.030
     - 0.000
     - +0.092
     - 0
     - 0
     - 3689.28 × 922.32
     - 571,489 routed
   * - `release 1.0 <18_release.rst>`_
     - 8a96591
     - sign-off, whole run with the release bars, SIGNOFF PASS, record compared; whole DRC deck on its GDS
     - +1.030
     - 0.000
     - +0.092
     - 0
     - 0 (90 density markers in the whole deck)
     - 3689.28 × 922.32
     - 571,489 routed
   * - `ECO 1 plan <19_eco_plan.rst>`_
     - 8a96591 and ``eco/rtl.patch``
     - plan of the functional ECO, from the patch's derivation and trials of its stage
     -
     -
     -
     -
     -
     - 3689.28 × 922.32
     -
   * - `function checks of ECO 1 <20_eco_function.rst>`_
     - 8a96591 and ``eco/rtl.patch``
     - sign-off lock, design, bench, coverage and mutants of the patched sources only, PARTIAL
     -
     -
     -
     -
     -
     -
     -
   * - `sign-off of ECO 1 <21_eco_signoff.rst>`_
     - 8a96591 and ``eco/rtl.patch``
     - ECO stage on release 1.0's final database, sign-off, whole run, SIGNOFF PASS, figures recorded
     - +1.030
     - 0.000
     - +0.092
     - 0
     - 0
     - 3689.28 × 922.32
     - 571,543 routed
   * - `release 1.1 <22_release_1_1.rst>`_
     - 8a96591 and ``eco/rtl.patch``
     - release 1.0 and ECO 1 rebuilt from a clean clone, sign-off of both with the release bars, SIGNOFF PASS, record compared
     - +1.030
     - 0.000
     - +0.092
     - 0
     - 0
     - 3689.28 × 922.32
     - 571,543 routed
   * - `spare cells and the pin contract <23_spare_cells.rst>`_
     - 7f86682
     - GDS and hand-off views with the spare stage, sign-off's layout, logic and timing checks, PARTIAL
     - +1.034
     - 0.000
     - +0.081
     - 0
     - 0
     - 3689.28 × 922.32
     - 627,155 routed, 13,303 of it spares
   * - `memory test power case <24_memory_test_power.rst>`_
     - 7f86682
     - placed and final databases of main at 7d58219; sign-off's power and IR checks and the own check, functional and memory test
     - +0.994
     - 0.000
     - +0.088
     - 0
     - 0
     - 3689.28 × 922.32
     - 623,698 routed
   * - `memory test function checks <25_memory_test_function.rst>`_
     - 7f86682
     - synthesis; model tests; bench, coverage, mutants and gate-level runs of sign-off
     -
     -
     -
     -
     -
     - 3689.28 × 922.32
     - 26,116 cells after synthesis
   * - `sign-off of release 2.0 <26_release_2_0_signoff.rst>`_
     - 7f86682
     - sign-off, whole run with --record on 7d58219, SIGNOFF PASS; memory test power case and own scripts
     - +0.994
     - 0.000
     - +0.088
     - 0
     - 0
     - 3689.28 × 922.32
     - 623,698 routed, 13,303 of it spares
   * - `release 2.0 <27_release_2_0.rst>`_
     - 7f86682
     - release 2.0 rebuilt from a clean clone of 5a01081, sign-off with the release bars, SIGNOFF PASS, record compared; memory test power case and own scripts
     - +0.994
     - 0.000
     - +0.088
     - 0
     - 0
     - 3689.28 × 922.32
     - 623,698 routed, 13,303 of it spares
   * - `SRAM model against the kit's model <28_sram_model_compare.rst>`_
     - 7f86682
     - RTL simulation: the bench's SRAM model against the kit's in 200,000 random cycles, and the bench runs with the kit's model; sign-off's design and bench checks
     -
     -
     -
     -
     -
     - 3689.28 × 922.32
     -
   * - `the kit's whole DRC deck on release 2.0 <29_full_drc_release_2_0.rst>`_
     - 7f86682
     - sign-off drc with the extra and density rules on release 2.0's GDS, 71 minutes
     -
     -
     -
     -
     - 88 (density only)
     - 3689.28 × 922.32
     -
   * - `ECO 2 plan <30_eco2_plan.rst>`_
     - 7f86682 and ``eco/rtl.patch``
     - derivation of the gate-level patch on the spare cells and the ECO stage's plan, before any routing
     -
     -
     -
     -
     -
     - 3689.28 × 922.32
     - 15 spares used
   * - `function checks of ECO 2 <31_eco2_function.rst>`_
     - 7f86682 and ``eco/rtl.patch``
     - sign-off lock, design, bench, coverage and mutants of the patched sources only, PARTIAL; bench runs on the patched synthesis in the simulator
     -
     -
     -
     -
     -
     -
     -
   * - `ECO 2 sign-off <32_eco2_signoff.rst>`_
     - 7f86682 and ``eco/rtl.patch``
     - ECO 2 on release 2.0's final database: five runs, the last with --record on 8f9461b, SIGNOFF PASS with the frozen table and goals; own scripts; the whole DRC deck on release 2.1's GDS
     - +0.994
     - 0.000
     - +0.088
     - 0
     - 0
     - 3689.28 × 922.32
     - 623,698, release 2.0's cells, 15 spares used
   * - `release 2.1 <33_release_2_1.rst>`_
     - 7f86682 and ``eco/rtl.patch``
     - release 2.0 rebuilt and ECO 2 applied from a clean clone of a20fb37, sign-off of both with the release bars, SIGNOFF PASS, records compared; own scripts on both
     - +0.994
     - 0.000
     - +0.088
     - 0
     - 0
     - 3689.28 × 922.32
     - 623,698, release 2.0's cells, 15 spares used
   * - `function checks of the 133 MHz grade <34_grade_function.rst>`_
     - 5379c68
     - sign-off lock, design, bench, coverage and mutants of the grade's configuration on a copy without ``signoff/pending``, PARTIAL, since main's ``make function`` stops on two lists of open items; wait states of quiet accesses on the RTL at 7.50 and 8.51 ns
     -
     -
     -
     -
     -
     -
     -
   * - `trial at 7.50 ns <35_grade_trial.rst>`_
     - 5379c68
     - release 2.1's RTL with the release flow at 7.50 ns, sign-off's slack and electrical checks and the path report by class; every class met, the own insertion check failed (2.567 ns over 2.55 ns)
     - -0.316
     - -2.254
     - +0.101
     - 0
     - 0
     - 3689.28 × 922.32
     - 1,669,512 after synthesis
   * - `closure of the read path <36_grade_closure.rst>`_
     - 5379c68
     - seven runs of the SRAM clock branches, their routed trim and the delay-cell hold repair, each to sign-off's slack and electrical checks; read path +0.188 to +0.291 ns, insertion inside 2.15 to 2.55 ns
     - -0.316
     - -2.254
     - +0.098
     - 0
     - 0
     - 3689.28 × 922.32
     - 646,447 placed
   * - `release 3.0 <37_release_3_0.rst>`_
     - 5379c68
     - make signoff on 581d9f8, the recording run, and the release run from a clean clone of e8fa0f2 with the release bars: SIGNOFF PASS, record compared, own scripts, memory test power at 133.3 MHz; the kit's whole DRC deck
     - +0.291
     - 0.000
     - +0.098
     - 0
     - 0
     - 3689.28 × 922.32
     - 646,447 placed
   * - `four wait states of the 133 MHz grade <38_wait_state_four.rst>`_
     - 5379c68
     - wait states of quiet accesses on the RTL at 7.50 and 8.51 ns, four required in every access whose timing lets them fit (287 of 4,160 at 7.50 ns, none at 8.51 ns) and refused in any other; the two new faulty RTL copies, the three earlier ones and the script's bad inputs failed
     -
     -
     -
     -
     -
     -
     -
   * - `trial at 224 rows <39_compact_trial.rst>`_
     - 5379c68
     - release 3.0's flow at 224 rows to global route (8 threads) and to the final layout (4 threads), sign-off's slack and electrical checks, path report by class, congestion map, port check and the placed database's drop; every class met, the read path +0.138 ns with the capture registers away from their pins
     - +0.140
     - 0.000
     - +0.090
     - 0 (18 edges one track over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 545,372 after synthesis
   * - `closure of the compact outline <40_compact_closure.rst>`_
     - 5379c68
     - ten runs of the placement (router's layer shares, capture-register regions of 40, 80 and 120 µm), tie cells for each input and delay cells for setup repair's hold buffers; read path +0.070 to +0.277 ns, no buffer among the hold cells
     - +0.279
     - 0.000
     - +0.078
     - 0 (51 edges one track over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 545,372 after synthesis
   * - `release 4.0 <41_release_4_0.rst>`_
     - 5379c68
     - make signoff with the record on 1c81809, the kit's whole deck on its GDS, and the release run from a clean clone of f7a8a90 with the release bars: SIGNOFF PASS, record compared, die-area goal met, own scripts, memory test power
     - +0.279
     - 0.000
     - +0.078
     - 0 (51 edges one track over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 665,426 placed
   * - `lockstep comparison with release 4.0 <42_lockstep_harness.rst>`_
     - 5379c68
     - RTL simulation: the RTL beside f7a8a90's at every output port and both edges of both clocks, on the testbench's 12 runs and two runs of a stimulus bench that changes chain head under moving west inputs; 1,279,471 ``clk`` cycles equal, and the faulty copy with the west port registers gated by chain head found one cycle after the first clear, which the testbench's runs pass
     -
     -
     -
     -
     -
     -
     -
   * - `power breakdown of release 4.0 <43_power_breakdown.rst>`_
     - 5379c68
     - sign-off's power check on release 4.0's final layout, 35.62 mW on the workload, broken down by unit, cell class and SRAM pin, and over idle windows of the workload and memory test runs, 27.07 mW enabled and 15.13 mW with CTRL.enable 0; the levers of release 5.0 sized from it, and the breakdown script failing on bad inputs
     -
     -
     -
     -
     -
     - 3386.88 × 846.72
     -
   * - `cascade port registers <44_cascade_regions.rst>`_
     - 5379c68
     - release 4.0's flow to the final layout (4 threads) with the cascade port registers in strips of 30 to 80 µm along their edges, the flow's own timing; every register within 87.1 µm of its pin at 50 µm, the floorplan check failing 38 times on release 4.0's placed database, CI's flow checks passing
     - +0.174
     - 0.000
     - +0.087
     - 0 (59 edges 66 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 545,372 after synthesis
   * - `levers of release 5.0 <45_levers_5_0.rst>`_
     - 7098c98, 4bb610a
     - five builds through the flow (8 threads) and sign-off's power check, one for each RTL lever in the breakdown's order: 24.90, 21.35, 13.49, 12.76 and 12.65 mW against release 4.0's 35.62 mW; with the SRAM pins as driven 25.70 to 20.06 against 36.42 mW; the last build's figures in this row
     - +0.234
     - 0.000
     - +0.079
     - 0 (34 edges 36 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 26,569 cells after synthesis
   * - `trial of release 5.0 <46_trial_5_0.rst>`_
     - 4bb610a
     - whole ``make signoff`` from a clean clone of 4f8de56: 29 checks passed, the record not yet written; power 12.60 mW; the clock tree without ``buf_16`` (12.02 mW) and power recovery (12.62 mW) tried and not kept
     - +0.120
     - 0.000
     - +0.064
     - 0 (145 edges 156 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 715,166 placed, 26,561 cells after synthesis
   * - `release 5.0 <47_release_5_0.rst>`_
     - 4bb610a
     - the candidates' recording runs (d3cb0c8, 566febc), the kit's whole deck and the idle power check on the release layout, and the release run from a clean clone of 324c441: SIGNOFF PASS with the release bars, 30 checks, record compared; power 12.58 mW, 20.00 mW with the SRAM pins as driven
     - +0.167
     - 0.000
     - +0.081
     - 0 (156 edges 166 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 714,975 placed, 26,561 cells after synthesis
   * - `extraction correlation of release 5.1 <48_extraction_correlation.rst>`_
     - 4bb610a
     - release 5.0's layout timed with the flow's and sign-off's slow SPEF in one session (sign-off 0.074 to 0.188 ns later at every ``clk`` sink, the timers within 0.9 ps), net by net: the flow's vias at a tenth of the LEF's resistance; extracted again with the LEF's, every sink within 12 ps; release 5.0's sign-off figures in this row
     - +0.167
     - 0.000
     - +0.081
     -
     -
     - 3386.88 × 846.72
     -
   * - `clock window of release 5.1 <49_clock_window_5_1.rst>`_
     - 4bb610a
     - four layouts through the flow (8 threads), the insertion check on sign-off's extraction, the path report and the floorplan check: vias at the LEF's resistance (2.300 to 2.615 ns), root target and repeated trims (2.194 to 2.513 ns, read path +0.106 ns), the macros' trims repeated (+0.190 ns), tree skew bound 0.12 ns (2.197 to 2.514 ns, +0.246 ns); layout d's sign-off slack in this row
     - +0.249
     - 0.000
     - +0.090
     - 0 (156 edges 174 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 26,561 cells after synthesis
   * - `power at the sustained row rate <50_sustained_power.rst>`_
     - f7a8a90, 4bb610a
     - sign-off's power check over 20 output rows of the workload (74,109 to 85,509 ns) on the layouts of releases 4.0, 5.0 and 5.1: 74.95, 55.94 and 56.17 mW; with the SRAM pins as driven 76.82, 75.25 and 75.48 mW
     -
     -
     -
     -
     -
     - 3386.88 × 846.72
     -
   * - `release 5.1 <51_release_5_1.rst>`_
     - 4bb610a
     - CI and the recording run of fb7a730, the kit's whole deck, the sustained and idle power checks on its layout, and the release run from a clean clone of 4d11e8d: SIGNOFF PASS with the release bars; every sink within 2.15 to 2.55 ns on sign-off's extraction (2.187 to 2.521 ns)
     - +0.236
     - 0.000
     - +0.090
     - 0 (156 edges 174 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 715,988 placed, 26,561 cells after synthesis
   * - `row of eight <52_row_of_eight.rst>`_
     - 4bb610a
     - eight copies of release 5.1's hand-off abutted: seam geometry, connectivity and the kit's main DRC rules over the seam, seam timing with the models and flat, the count chain through eight copies of the RTL and of the final netlist; a core reset of one copy leaves the chain east of it out of step (re-arm added to the interface document)
     - +3.555 (seams, models, 5% OCV)
     - 0.000
     - +0.991 (seams, fast)
     -
     - 0 within 125 µm of the seam
     - 8 × 3386.88 × 846.72
     -
   * - `release 5.2 <53_release_5_2.rst>`_
     - 4bb610a
     - CI and the release run from a clean clone of 1e8825f: SIGNOFF PASS with the release bars, every own script passed with the row's seam geometry, connectivity and timing; GDS byte-identical to release 5.1's; ``make row`` on its build; the two ``tool:`` rows tried again
     - +0.236
     - 0.000
     - +0.090
     - 0 (156 edges 174 tracks over the adjusted capacity)
     - 0
     - 3386.88 × 846.72
     - 715,988 placed, 26,561 cells after synthesis
   * - `ECO 3 plan <54_eco3_plan.rst>`_
     - 4bb610a, ``eco/rtl.patch``
     - the drop's changed next states (26 of 20,191 compare points), its gates on 24 spares in 11 groups, 64 nets to route again, release 5.2's slack on the paths that the drop joins
     - +1.850 (release 5.2, west port register to the cascade)
     -
     - +0.090 (release 5.2)
     -
     -
     - 3386.88 × 846.72
     - 715,988 placed
   * - `function checks of ECO 3 <55_eco3_function.rst>`_
     - 4bb610a, ``eco/rtl.patch``
     - the patched bench with run ``swath_drop``, sign-off's function checks of the patched copy, the drop's seven mutants (six caught, one unobservable), the bench on release 5.2's RTL
     -
     -
     -
     -
     -
     -
     -
   * - `row and lockstep of ECO 3 <56_eco3_row.rst>`_
     - 4bb610a, ``eco/rtl.patch``
     - the reference model's chain, the row of eight on the patched RTL (two swaths, a core reset with no re-arm, a reset in a swath's last row, a copy enabled late), the lockstep comparison with release 5.2's RTL
     -
     -
     -
     -
     -
     - 8 × 3386.88 × 846.72
     -
   * - `ECO 3 sign-off <57_eco3_signoff.rst>`_
     - 4bb610a, ``eco/rtl.patch``
     - nine layout runs of the ECO on release 5.2's final database (setup -3.915 to +0.142 ns in the flow), sign-off of the last with every check passed but the nets goal, revised to the 64 nets of the plan and 4 that the router moved; every ECO net's slack; the layer comparison
     - +0.202
     - 0.000
     - +0.090
     - 0 (release 5.2's global route)
     - 0
     - 3386.88 × 846.72
     - 715,988 placed, 27,748 cells after synthesis of the patched RTL
   * - `release 5.3 <58_release_5_3.rst>`_
     - 4bb610a, ``eco/rtl.patch``
     - CI and the release run from a clean clone of 070f386: SIGNOFF PASS with the release bars for release 5.2 and for release 5.3 (ECO 3), every own script on both, the layer comparison; ``make eco-row`` on release 5.3's views
     - +0.202
     - 0.000
     - +0.090
     - 0 (release 5.2's global route)
     - 0
     - 3386.88 × 846.72
     - 715,988 placed, 27,748 cells after synthesis of the patched RTL
   * - `wait states at the lowest core clock <59_wait_states_lowest_clock.rst>`_
     - 4bb610a
     - wait states of quiet accesses on the RTL with crossing delays up to 8.51 ns: 5 or 6 in all 4,160 accesses at 10.32 ns (seeds 1 to 3), 7 and 8 at 10.6 ns; 4 to 6 at 7.50 ns and 5 or 6 at 8.0 ns
     -
     -
     -
     -
     -
     -
     -
   * - `function checks of release 6.0 <60_function_6_0.rst>`_
     - fa2ddc4
     - the release's bench with the drop's cycle: 12 runs passed, 17 errors with the early drop; coverage 99.666%, 99.088%; mutants 29 of 30, 16 of 20; the drop's mutants 7 of 8 caught; the request line at 426 clk phases, no write, 10 with the gate; the synchronizers' inputs; the row of eight and the lockstep with release 5.2's RTL
     -
     -
     -
     -
     -
     -
     -
   * - `release 6.0 <61_release_6_0.rst>`_
     - fa2ddc4
     - a new layout from the RTL: CI, the recording run and the release run from a clean clone of 29d7d8b, SIGNOFF PASS with the release bars, every own script; ``make row``
     - +0.059
     - 0.000
     - +0.085
     - 0
     - 0
     - 3386.88 × 846.72
     - 714,756 placed, 27,729 cells after synthesis
   * - `correction timing against the RTL <62_correction_timing.rst>`_
     - fa2ddc4
     - the correction's schedule measured on every row of five bench runs: C in cycle 10, bank rows 11, forward coefficients 12, back coefficients 13 (one past the requirements' twelve), next row's read 14
     -
     -
     -
     -
     -
     -
     -
   * - `correction schedule of release 6.1 <63_correction_schedule_6_1.rst>`_
     - a3e6bda
     - the phases registered with the correction: forward coefficients in cycle 11, back coefficients in 12; release 6.0's schedule fails the back copy's assertion in 11 of 12 bench runs, the mended RTL passes all 12; coverage 99.663%, 99.085%; mutants 29 of 30, 16 of 20; every port equal to release 6.0's RTL but the ID read
     -
     -
     -
     -
     -
     -
     -
   * - `release 6.1 <64_release_6_1.rst>`_
     - a3e6bda
     - a new layout from the RTL: the development run, the recording run, ``make row``, and the release run and CI from clean clones of 4b32f54, SIGNOFF PASS with the release bars, every own script
     - +0.010
     - 0.000
     - +0.097
     - 0
     - 0
     - 3386.88 × 846.72
     - 717,920 placed, 26,640 cells after synthesis

The record `own checks on bad inputs <08_own_checks_on_bad_inputs.rst>`_ lists how each of the
project's own checks was seen to fail.

The ECO stage's row gives the flow's own timing of a layout that is byte-identical to the
signed-off one.

The whole-deck row judges only DRC. Its 90 markers are the density rules of a block without
fill, and the main and extra rules found nothing.
