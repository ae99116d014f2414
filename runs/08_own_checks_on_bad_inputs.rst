Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately bad input, in a scratch
copy, to see it fail. None of the bad inputs is committed. The same checks pass on the
design, in the run of `whole sign-off from a clean checkout <07_release_signoff.rst>`_ and in CI.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it gave
   * - ``scripts/check_floorplan.tcl``
     - every west pin moved 0.84 µm off its east partner
     - 19 FAIL lines, exit 1 (it had earlier caught ``ahb_hrdata[31]`` outside the central gap, since mended)
   * - ``flow/checks.tcl``
     - constraints naming ports, cells, pins and nets that do not exist; then the ``diff_*`` output delays left out
     - exit 1 on each: names that match nothing, then unconstrained outputs
   * - equivalence job (``tools/equivalence.sh``)
     - one NAND2 changed to an AND2 in the placed netlist
     - not equivalent, exit 1
   * - ``scripts/four_state_sim``
     - the ``pix_ready`` flip-flop's reset tied off and its D fed from its own output
     - ``pix_ready`` unknown in 400 of 400 samples, FAIL
   * - ``scripts/scan_shift``
     - chain 3 cut at position 300 (``--cut 3:300``)
     - FAIL, 36 bad bits in chain 3
   * - ``scripts/clock_insertion.tcl``
     - the placed design before the clock tree
     - FAIL, ``clk`` 13.6 to 27.0 ns with 13.46 ns of skew
   * - ``scripts/check_liberty``
     - the slow view's ``pix_ready`` clock-to-output table raised by 10%
     - FAIL, 0.339 ns off; it also failed in earnest when the views were written from the flow's nominal extraction and compared with sign-off's (0.18 ns off)
   * - ``scripts/check_budgets.py``
     - a report with 0.71 ns of skew and a 3.7:1 outline
     - FAIL, two targets missed
   * - ``scripts/gds_merge.py``
     - no technology LEF; then no SRAM layout
     - stops on vias without layout; then on the SRAM without layout
   * - ``scripts/check_floorplan.tcl``, spare grid
     - a spare group moved 180 µm out of the central gap, five groups removed, a group missing a cell with two inputs open (run record *Spare cells and the pin contract*)
     - FAIL at 279.3 µm from a group, 47 complete groups, and the group's counts and open inputs, exit 1 on each
   * - ``scripts/compare_pins.py``
     - the build's pin map and LEF with ``pix_ready`` moved 0.48 µm east (same record)
     - FAIL, one difference for each file moved
   * - ``scripts/pin_map.py``, ``scripts/power_sources.py``
     - a DEF without its die area; a DEF whose supply straps are not on TopMetal1
     - exit 1 with the reason
   * - reference model tests (``tests/test_model.py``)
     - one coefficient of the specification's table changed, one digit of a case file changed
     - 2 failed
   * - testbench
     - one lane of a case file flipped, a case file missing, and the mutants of the sign-off draw
     - BENCH FAIL on each; 27 of 30 and 18 of 20 mutants caught
   * - ``scripts/check_floorplan.tcl``, the compact outline's utilization
     - release 3.0's placed database with its floorplan record, under the compact settings (run record *Trial of the compact outline at 224 rows*)
     - FAIL, ``utilization at the floorplan 52.9% is within 1.5 points of 62.9%``, 1 miss, exit 1
   * - ``scripts/compare_pins.py``, the earlier release's map
     - the map of releases 1.0 to 3.0 with two north pins' names swapped; with ``west_row_sync[0]`` on Metal2; the build's map with ``west_row_sync[0]`` 0.42 µm off its east partner; release 4.0's build against the map of releases 1.0 to 3.0 as the released map (run record *Release 4.0*, scratch copies of the maps)
     - FAIL with 3, 1, 2 and 526 differences
   * - ``scripts/port_access.py``
     - release 4.0's routed DEF with the wiring of ``pix_valid``'s net removed
     - FAIL, ``not reached pix_valid (north, Metal4)``, 1 unreached
   * - ``scripts/congestion_picture.py``
     - a table path that does not exist
     - FAIL, ``no file``
   * - ``scripts/lockstep`` and ``scripts/lockstep_sources.py`` (``make lockstep``)
     - a commit that does not exist, a fault patch that does not apply, a simulator that writes nothing, stand-ins with no compared cycle and with BENCH FAIL, a one-second time-out, and a faulty RTL copy whose west port registers miss the edge at which chain head clears (run record *Lockstep comparison with release 4.0*)
     - FAIL ``none`` on each bad input, and a difference at ``east_row_sync`` on the faulty copy (``make lockstep-fault``)
   * - ``scripts/power_breakdown.py``
     - an instance table cut in the middle of a line and one cut after whole lines, no activity file, an activity line without its duty, another run's ``report.json``, an SRAM Liberty that does not exist (run record *Power breakdown of release 4.0*)
     - FAIL with the reason and exit 1 on each
   * - ``scripts/power_breakdown.py --goal-mw`` (``make power-as-driven``)
     - a goal of 15.0 mW on a layout that draws 20.063 mW with the SRAM pins as driven (build E of the run record *Levers of release 5.0*)
     - ``FAIL power_as_driven 20.063 mW with the SRAM pins as driven, at most 15.0 mW``, exit 1
   * - ``scripts/check_floorplan.tcl``, cascade port registers
     - release 4.0's placed database with its spare cells, and its routed one (run record *Cascade port registers*)
     - FAIL on all 38 registers, 197.9 to 3,009.3 µm from their pins against 100 µm, exit 1, and 38 misses up to 3,012.2 µm on the routed one
   * - ``scripts/clock_insertion.tcl`` on sign-off's extraction
     - release 5.0's final DEF with sign-off's slow SPEF of its release run, the file that its hand-off's slow SPEF and Liberty carry (run record *Extraction correlation of release 5.1*)
     - ``FAIL clock_insertion 0.441 ns skew (clk max 2.699 ns over 2.55 ns)``, exit 1
   * - ``scripts/check_floorplan.tcl``, cascade port registers, on a layout of release 5.1's trial
     - the routed database of layout b in the run record *Clock window of release 5.1*, before cascade registers were moved to their pins' rows
     - ``FAIL east_row_sync[0] is 100.8 um from its register``, 1 miss, exit 1
   * - ``scripts/seam_geometry.py`` (``make row-geometry``)
     - release 5.1's row built 5 nm off its pitch, and two copies with ``west_count[3]`` of the east copy moved 0.42 µm and 8.4 µm (``make row-faults``, run record *Row of eight*)
     - ``FAIL seam_geometry`` with 140 problems at 7 seams (20 at the one seam of two copies), 1 and 2 problems, exit 1
   * - ``scripts/seam_connectivity.py`` (``make row-connectivity``)
     - the same three faulty rows of two copies
     - ``FAIL seam_connectivity`` on each: the copies do not abut; ``east_count[3] and west_count[3] lie on 2 nets``; and also ``the net of east_count[4] and west_count[4] also carries east:west_count[3]``, exit 1
   * - ``scripts/seam_drc.py`` (``make row-drc``)
     - two copies 5 nm off their pitch, the 100 µm window
     - ``FAIL seam_drc 38 M3.b in the 100 um window``, the 19 pin pairs 5 nm apart, exit 1
   * - ``scripts/row_timing`` (``make row-timing``)
     - a fast model with the hold arc of ``west_count_valid`` raised by 2 ns; the slow model given as the fast one; no row netlist; a timer that does not start
     - ``FAIL row_timing`` with 16 misses (14 negative slacks, fast hold -0.943 ns, and 2 differences of -2.000 ns from flat timing); 76 differences from flat timing; ``no file``; ``did not finish``; exit 1 on each
   * - ``sim/row`` (``make row-sim``)
     - the RTL with ``sim/faults/west_count_not_held.patch``, which judges a west count in the cycle it arrives and never holds it; a missing netlist, a simulator that stops, a 3-second time-out, an unknown run and a missing patch
     - ``FAIL row lockstep rtl west_count_not_held 101 errors, east end counts agree in 0 of 33 rows``, and ``FAIL`` with the reason on each of the others, exit 1
   * - the row sequencer's assertions ``rows_within_twelve``, ``forward_coefficients_within_twelve`` and ``back_coefficients_within_twelve``
     - release 6.0's schedule, back coefficients in cycle 13 (``sim/faults/back_coefficients_late.patch``), and a scratch copy with ``step_valid`` two cycles late before all three loads (run record *Correction schedule of release 6.1*)
     - ``back_coefficients_within_twelve`` failed in 11 of the bench's 12 runs (49 times in run ``workload``); each of the three failed 49 times in run ``workload`` on the second copy, and the bench failed
   * - ``make correction-fault``
     - ``CORRECTION_FAULT=request_line_gate``, a fault that leaves the correction's schedule alone
     - ``FAIL correction-fault request_line_gate not caught by back_coefficients_within_twelve (exit 0, 0 failures)``, exit 2 from make
