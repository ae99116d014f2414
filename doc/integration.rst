Integration notes
=================

Colusa-C2C is delivered as a flat hard macro, ``colusa_c2c``, of 3386.88 by 846.72 µm in releases 4.0 to 6.1 and of 3689.28 by 922.32 µm in releases 1.0 to 3.0. The chip places eight copies in a row, east to west, one for each 256-pixel stripe of the 2,048-pixel swath, between the sensor receiver to the north and the defect detector to the south.

The ports and registers are specified in the Colusa-C2C interface document. These notes describe release 6.1, a new layout of release 5.2's outline, pins and constraints whose correction loads the next row's coefficients within twelve cycles, release 6.0, the first such layout, from RTL that builds in ECO 3's drop and mends two faults of release 5.3, release 5.3, release 5.2's layout with ECO 3, release 5.2, which is release 5.1's layout checked as a row of eight, release 5.1, release 5.0 with its clock tree closed on sign-off's extraction, release 5.0, the power recovery of release 4.0, and release 4.0, the compact outline of the block's 133 MHz grade, beside releases 2.0 to 3.0. Each figure below names its source. Release 6.1's figures come from run records "Release 6.1" and "Correction schedule of release 6.1", release 6.0's from run records "Release 6.0" and "Function checks of release 6.0". Release 5.3's figures come from run records "ECO 3 sign-off", "Row and lockstep of ECO 3" and "Release 5.3". Release 5.2's row figures come from run record "Row of eight" and its release run from run record "Release 5.2"; release 5.1's figures come from its recording and release runs, run record "Release 5.1", release 5.0's from run record "Release 5.0", release 4.0's from its sign-off and recording runs, run record "Release 4.0", and release 3.0's from run record "Release 3.0". Sign-off figures of release 2.0 are those of the run record *Sign-off of release 2.0*, whose layout the release run repeats (run record *Release 2.0*), those of release 2.1 are those of the run record *ECO 2 sign-off*, and figures of the project's own scripts come from the same runs.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - ID
     - change
   * - 1.0
     - 5d7b0fe
     - 0xC2C00104
     - first release
   * - 1.1
     - 19ddd0d
     - 0xC2C00204
     - ECO 1 on release 1.0's layout: GAIN resets to 7
   * - 2.0
     - 5a01081
     - 0xC2C00304
     - memory test of the SRAMs, spare cells, ECO 1 in the RTL
   * - 2.1
     - a20fb37
     - 0xC2C00404
     - ECO 2 on release 2.0's layout, metal-only on its spare cells: STATUS bit 3 ``clamped``
   * - 3.0
     - e8fa0f2
     - 0xC2C00404
     - 133 MHz grade: release 2.1's function with ECO 2 in the RTL, signed off with ``clk`` at 133.3 MHz (7.50 ns)
   * - 4.0
     - f7a8a90
     - 0xC2C00404
     - compact outline: release 3.0's function and grade in a 3386.88 × 846.72 µm die, a new pin map
   * - 5.0
     - 324c441
     - 0xC2C00404
     - power recovery: release 4.0's function, ports, pin map and outline, 12.6 mW on the workload in sign-off's power check against 35.6 mW
   * - 5.1
     - 4d11e8d
     - 0xC2C00404
     - release 5.0's RTL with the clock tree closed on sign-off's extraction: every clock sink within 2.15 to 2.55 ns on the slow SPEF of the hand-off
   * - 5.2
     - 1e8825f
     - 0xC2C00404
     - release 5.1's layout checked as a row of eight copies (seams, seam timing, the count chain); the interface document's re-arm of the chain after one copy's core reset
   * - 5.3
     - 070f386
     - 0xC2C00504
     - ECO 3 on release 5.2's layout, metal-only on its spare cells: the count chain drops stale counts at a swath's start and comes back into step by itself after one copy's core reset
   * - 6.0
     - 000f116
     - 0xC2C00604
     - a new layout of release 5.2's outline, pins and constraints: the drop built into the RTL and taken on the copy's own first beat, the request line into the core from one flip-flop
   * - 6.1
     - 4b32f54
     - 0xC2C00704
     - a new layout of the same: both copies' coefficients of the next row loaded within twelve cycles of a row's last read

Release 6.1 is a new layout of release 6.0's floorplan, grid, pins and constraints. Its row sequencer registers the phases with the correction, so the next row's coefficients of both copies are loaded within twelve cycles of a row's last read (design plan, section Correction timing). Nothing else changes at the ports: its RTL equals release 6.0's at every port in every cycle of the testbench's twelve runs and two runs of the lockstep's stimulus bench but for the ID read, which gives 0xC2C00704 (run record "Correction schedule of release 6.1"). It needs every mask layer, the netlist, the timing models, the parasitics and the SDCs of its own hand-off, taken together, and its scan chains hold the same 5,796 flip-flops in nine chains in a new order. Software written for release 6.0 needs no change but for a check of the ID.

Release 6.0 is a new layout. It keeps release 5.2's ports, pin map, outline, supply straps and feed points, clocks, modes, port budgets, constraints and the registers of release 5.3 but ID, and needs every mask layer, the netlist, the timing models, the parasitics and the SDCs of its own hand-off, taken together. Its scan chains hold 5,796 flip-flops in nine chains in a new order. Against release 5.3 a chip sees two changes at the ports: a copy that is not the chain head drops on its own first beat of a swath's first output row, not one cycle before it, so a west count that reaches it in the cycle before that beat is judged or held as in any other cycle (interface document, section Cascade), and a CTRL, PITCH, GAIN, COEF or MBIST write whose access ends with ERROR after a short core reset is never done (section Clocks and resets there). Software written for release 5.3 needs no change.

A chip whose base layers were made with release 5.2's masks takes release 5.3 with new masks of Metal1 to Metal5 and Via1 to Via4. The comparison of the two GDS files (``make eco-gds-layers`` at commit 070f386) finds every cell in its place and every other layer unchanged, TopVia1 to TopMetal2, the pins and the grid above Metal5 among them, and Metal1 changes only in the landings of moved Via1 cuts. The chip takes release 5.3's netlist, timing models, parasitics and SDCs with them (section Hand-off views), and its software may leave out the re-arm between swaths. Release 5.3 keeps release 5.2's ports, pins and pin map, outline, registers other than ID, clock tree, scan chains, grid and every cell's place, so it replaces release 5.2 in place.

Release 5.2 replaces release 5.1 in place. Its hand-off is built again from release 5.1's RTL, constraints and flow, and its GDS is byte-identical to release 5.1's (run record "Release 5.2"), so a chip that took release 5.1's views changes only the software that re-arms the chain. The row of eight found one fault, which is in the documents and not in the block: after a core reset of one copy the copies east of it keep counts out of step, and the interface document now gives the re-arm that software makes between two swaths (section Row of eight, Known weaknesses).

Release 5.1 replaces release 5.0 in place. It keeps release 5.0's RTL (freeze 4bb610a), function, register map and ID, ports, outline, pin map, supply straps and feed points, layers, clocks, modes, port budgets, constraints and testbench. New are every mask layer, the netlist, the timing models, the parasitics and the order of the scan chains, which hold the same 5,794 flip-flops in nine chains, and all must be taken together from release 5.1's hand-off. Its clock tree was built again with the vias at the technology LEF's resistance, which the flow had read at a tenth, so that every ``clk`` and ``hclk`` sink lies between 2.15 and 2.55 ns on the slow SPEF that the hand-off carries (section Clocks; design plan, section Release 5.1: the clock window on sign-off's extraction). Release 5.0's sinks lay between 2.258 and 2.699 ns on that file.

The timing models change with the tree and with the placement. The table gives the largest value of each arc's tables in the slow functional model, against release 5.0's, for the arcs that moved by more than 0.25 ns and for the clock trees:

.. list-table::
   :header-rows: 1

   * - arc
     - release 5.0 (ns)
     - release 5.1 (ns)
   * - ``scan_out[8]`` clock to output (``hclk``)
     - 7.13
     - 6.18
   * - ``scan_in[*]`` setup
     - -0.64
     - 0.12
   * - ``pix_data[*]`` setup; hold
     - -0.56; 2.66
     - 0.03; 2.41
   * - ``pix_eol`` setup; hold
     - -1.29; 2.61
     - -0.77; 2.25
   * - ``pix_valid`` hold
     - 2.38
     - 1.95
   * - ``scan_out[7]``, ``scan_out[4]``, ``scan_out[6]`` clock to output
     - 5.89, 4.94, 5.60
     - 5.37, 5.36, 5.86
   * - ``east_count_valid`` clock to output
     - 5.19
     - 4.75
   * - ``ahb_hwdata[*]`` hold (``hclk``)
     - 2.20
     - 2.46
   * - ``hclk`` minimum pulse width
     - 0.64
     - 0.90
   * - ``clk`` clock tree, largest value
     - 3.16
     - 2.96

Every other arc moved by less than 0.25 ns, and every arc is within the port budgets of the constraints, which sign-off checks. The models were compared with a throw-away script over the two releases' views, not by a project check.

Release 5.0 replaces release 4.0 in place. It keeps release 4.0's function, register map and ID (0xC2C00404), ports, outline, pin map (``doc/colusa_c2c_compact_pins.csv``), supply straps and feed points, layers, clocks, modes, port budgets, constraints and clock insertion window, and the lockstep comparison holds every output port of its RTL equal to release 4.0's in every cycle of the testbench's runs and of a stimulus bench (design plan, section Release 5.0: power recovery). New are every mask layer, the netlist, the timing models, the parasitics and the scan chains, which hold 5,794 flip-flops against 5,273, and all must be taken together from release 5.0's hand-off. The block draws 12.6 mW on the functional workload in sign-off's power check and 20.0 mW with the SRAM pins as the RTL drives them, against 35.6 and 36.4 mW, and 5.1 mW while it waits for a swath, against 27.1 mW (section Power).

The timing models change where the registers behind a port moved or now sit behind a clock gate. The table gives the largest value of each arc's tables in the slow functional model, against release 4.0's:

.. list-table::
   :header-rows: 1

   * - arc
     - release 4.0 (ns)
     - release 5.0 (ns)
     - why
   * - ``east_*`` clock to output
     - 6.52
     - 5.29
     - the east output registers are placed along the east edge
   * - ``diff_data`` clock to output
     - 5.16
     - 6.39
     - the difference registers sit behind a clock gate
   * - ``scan_out[8]`` clock to output (``hclk``)
     - 5.46
     - 7.13
     - placement of the ``hclk`` chain's last flip-flop
   * - ``pix_valid`` setup
     - 0.43
     - 1.08
     - the input also opens the pixel data register's gate
   * - ``ahb_haddr``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite`` setup
     - 0.56 to 1.23
     - -0.04 to 0.49
     - placement of the AHB-Lite slave
   * - ``hclk`` clock tree
     - 3.11
     - 2.82
     - the ``hclk`` tree is shorter

Every other arc moved by less than 0.3 ns, and the ``clk`` tree arcs by less than 0.05 ns. Every arc is still within the port budgets of the constraints, which sign-off checks.

Release 4.0 is release 3.0 in a smaller outline, 3386.88 by 846.72 µm against 3689.28 by 922.32 µm, 15.7% less area, so that eight copies in a row take 27.10 mm instead of 29.51 mm. It does not replace release 3.0 in place: the outline, every pin's offset and the supply straps' count change, and a chip uses eight copies of one release or of the other. Unchanged from release 3.0 are the RTL and function, the register map and ID (0xC2C00404), the ports and their names, directions, edges and layers and the order of the pins along each edge, the ``west_*`` and ``east_*`` pins at equal offsets with 8.4 µm between them, the clocks, modes, port budgets and constraints of the grade, the clock insertion window, the layers (signals on Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 left to the chip), the grid's widths and pitches, the nine scan chains and the memory test. New are the pin map (``doc/colusa_c2c_compact_pins.csv``, section Pins), the number of supply straps and the feed points (section Power), and every mask layer, the netlist, the timing models and the parasitics, which must be taken together from release 4.0's hand-off. Release 3.0 builds from its own commit.

Release 3.0 is signed off with ``clk`` at 133.3 MHz (7.50 ns) at the slow corner (1.08 V, 125 C), against the specification's 117.5 MHz. Its function, register map and ID are release 2.1's. Every bar of the grade is equal to or tighter than the specification's, so a chip can take release 3.0 in place of release 2.1 and run it at either clock. The outline, the LEF pins and pin map, the supply pins, the layers, the grid, the port budgets and the clock insertion window are those of release 2.x, and ``make pin-compare`` holds the build to the released pin map. The one behaviour at the ports that changes is the wait states of a quiet access to a core register, 4 to 6 with ``clk`` at 133.3 MHz against 5 or 6 at 117.5 MHz (interface document, section AHB-Lite slave). The upper bounds of 6, 9 and 10 wait states hold at both clocks. Release 3.0 is a new layout, synthesized from RTL that carries ECO 2, so every mask layer, the netlist, the timing models, the parasitics and the scan chains are new and must be taken together from its hand-off.

Release 2.0 is a new revision of the RTL in release 1.x's outline and pin map. The LEF pins, the pin map, the outline, the supply pins, the port budgets and the insertion window are those of release 1.x, and ``make pin-compare`` holds every build to the released pin map (section Pins), so a chip integrated with release 1.x places release 2.0 in the same place and connects it the same way. What the chip sees change is in the registers and in the views. ID reads 0xC2C00304, GAIN resets to 7 as in release 1.1, and the registers MBIST (0x024) and MBIST_FAIL (0x028), unmapped in release 1.x, start and report the memory test (section Memory test). The timing models, netlist, parasitics and scan chains are new and must be taken together from one hand-off. The block draws 30.8 mW on the functional workload, as release 1.x did, and 86.6 mW while the memory test runs (section Power).

Release 2.1 is release 2.0 with ECO 2, made on release 2.0's routed layout with release 2.0's spare cells and no other cell changed. What the chip sees change is two registers: STATUS bit 3, ``clamped``, is a sticky flag, written 1 to clear like bits 0 to 2, that is set when the one-row limit cuts a step of the pitch correction (interface document, registers STATUS and CORRECTION), and ID reads 0xC2C00404. Release 2.0 reads STATUS bit 3 as 0. Ports, pins, the pin map, the outline, the supply pins, the grid above Metal5, port budgets, reset values and every other register are release 2.0's, and the pin comparison holds release 2.1's LEF pins and pin map to the released pin map. The base layers and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged: a chip that has release 2.0's masks needs new masks for Metal1 to Metal5 and Via1 to Via4 only (run record *ECO 2 plan*). The netlist, timing models and parasitics are new and must be taken from release 2.1's hand-off (``build/colusa_c2c_eco2/views`` of commit a20fb37); scan chain 6 is one flip-flop longer (section Scan).

Release 1.1 was release 1.0 with ECO 1, a change of two register values made on release 1.0's routed layout, with release 1.0's views apart from the netlist and its timing figures (run record *Sign-off of ECO 1*). In release 1.1 the eight flip-flops of GAIN bits 0 and 1 hold their bit inverted, so a value captured from them in scan test comes out inverted against release 1.0. Each release builds and signs off from its own commit.

Hand-off views
--------------

``make handoff`` builds every view of release 6.1 from a clean checkout into ``build/colusa_c2c`` (``views/`` and ``6_final.gds`` there): the GDS, the LEF abstract, the functional Liberty models at the slow, typical and fast corners and the shift models at the slow and fast corners, the netlist, SPEF at each corner, the constraints of both modes of the grade and the pin map. The views of releases 1.0 to 3.0 are built by ``make handoff`` from their own commits, release 2.1's into ``build/colusa_c2c_eco2``. ``make handoff`` at commit 070f386 builds the views of release 5.3 into ``build/colusa_c2c_eco3`` (``views/`` and ``6_final.gds`` there), with the same file names, from ECO 3's layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``views/colusa_c2c.lef``
   * - timing models and constraints
     - see `Timing views`_
   * - netlist
     - ``views/colusa_c2c.v``
   * - parasitics at the slow, typical and fast corners
     - ``views/colusa_c2c_slow.spef``, ``views/colusa_c2c_typical.spef``, ``views/colusa_c2c_fast.spef``
   * - pin map
     - ``views/colusa_c2c_pins.csv`` (pin, direction, edge, layer, offset along the edge, centre, size)

The corners are those of the kit's Liberty files: slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V -40 C. The SRAM models are the kit's at the same corners. The parasitics are extracted from the final layout by the sign-off command's own rules (maximum RC at the slow corner, minimum at the fast).

Timing views
------------

The block is timed in two modes, functional operation and scan shift, as the sign-off runs time it. Each mode has its own Liberty models and constraints, all in ``build/colusa_c2c/views``.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corner
   * - ``colusa_c2c_slow.lib``
     - functional
     - slow
   * - ``colusa_c2c_typical.lib``
     - functional
     - typical
   * - ``colusa_c2c_fast.lib``
     - functional
     - fast
   * - ``colusa_c2c_shift_slow.lib``
     - scan shift
     - slow
   * - ``colusa_c2c_shift_fast.lib``
     - scan shift
     - fast
   * - ``colusa_c2c_func.sdc``
     - functional
     - every corner
   * - ``colusa_c2c_shift.sdc``
     - scan shift
     - every corner
   * - ``colusa_c2c_slow.spef``, ``colusa_c2c_typical.spef``, ``colusa_c2c_fast.spef``
     - both
     - one file per corner

Every model describes one cell, ``colusa_c2c``, so a chip analysis loads the models of one mode at a time. The library names (``colusa_c2c_slow``, ``colusa_c2c_shift_slow`` and so on) follow the file names. The functional models hold ``test_mode`` and ``scan_en`` at 0 by case analysis, as the chip does in operation. The shift models hold both at 1. Each model is written from the routed block in a timing session that loads its corner alone, because with several corners loaded the fast model would get the slow corner's clock-to-output delays. The parasitics of each session are the SPEF file of the same corner. The models are written from the constraints of their mode without the driving cells of the inputs, since the chip times its own drivers. The clock tree arcs of ``clk`` and ``hclk`` carry the insertion delay.

The two SDC files are the constraints of each mode as sign-off reads them, written out on the final netlist. The source files in ``constraints/`` refer the port budgets to the layout's mean clock arrival through a procedure of the sign-off environment and find the crossing registers by name patterns. The written files hold the result of both, as a reference clock pin and the instance names of the hand-off netlist, and they need nothing else. They are valid only with the netlist of the same hand-off. They also keep the sign-off's driving cells (``sg13g2_buf_4``) and output loads, so that the block can be timed alone as sign-off times it. In release 3.0 they are written from the grade's constraints, ``constraints/func_133.sdc`` and ``constraints/shift_133.sdc``: ``clk`` at 7.50 ns, the crossing bound at 7.50 ns, ``east_*`` at an output delay of 4.50 ns, the test ports at 3.75 ns except ``scan_in[8]`` and ``scan_out[8]`` at 4.25 ns, and A_BIST_EN bounded to 7.10 ns. A chip that runs release 3.0 at 117.5 MHz sets its own clock in them.

Scan shift can be timed at the chip in two ways. The shift models at the slow and fast corners can be used with the chip's own shift constraints (both clocks at 25 MHz, ``test_mode`` and ``scan_en`` at 1). Otherwise the block is timed flat from ``colusa_c2c.v``, the SPEF of each corner and ``colusa_c2c_shift.sdc``. Note that the shift and functional models agree within 0.3 ps on every arc except those of ``rst_n``. The kit's scan flip-flops check their data input against the clock whatever their scan enable holds, so holding ``scan_en`` at 1 removes no path. In shift, ``test_mode`` bypasses the reset synchronizers and ``rst_n`` reaches the reset pin of every flip-flop directly.

``make liberty-check`` compares every port arc of the five models with flat timing of the same mode on the same SPEF. The flat side is timed in OpenROAD with the constraints of the model, at the slews and load that the port sees in that analysis. Setup and hold values include the constraints' derates, while the delays of clock-to-output and clock tree arcs are compared without them. The late clock-to-output delay is compared with the flat maximum and the early one with the flat minimum. An arc passes within 5% of the flat value or 50 ps, whichever is larger (the specification's tolerance). The check fails on an arc that it cannot find on both sides, on a table it cannot read, and on a failed flat run. Output transitions and the clock pins' minimum period and pulse width are not compared. The worst arc of each model in the run of ``make liberty-check`` in *Sign-off of release 2.0* is given below. Release 2.1's models, written the same way from its own extraction, passed with the same worst arc, 0.010 ns over 5,024 arcs (*ECO 2 sign-off*). Release 3.0's worst arc is 0.012 ns off, over the same 5,024 arcs.

.. list-table::
   :header-rows: 1

   * - model
     - arcs
     - worst arc
     - model (ns)
     - flat (ns)
     - difference (ns)
   * - functional, slow
     - 1004
     - ``ahb_haddr[3]`` setup to ``hclk``, rising
     - -0.113
     - -0.123
     - +0.010
   * - functional, typical
     - 1004
     - ``ahb_haddr[3]`` setup to ``hclk``, rising
     - -0.130
     - -0.138
     - +0.008
   * - functional, fast
     - 1004
     - ``ahb_haddr[4]`` setup to ``hclk``, rising
     - -0.172
     - -0.177
     - +0.005
   * - shift, slow
     - 1006
     - ``ahb_haddr[3]`` setup to ``hclk``, rising
     - -0.113
     - -0.123
     - +0.010
   * - shift, fast
     - 1006
     - ``ahb_haddr[4]`` setup to ``hclk``, rising
     - -0.172
     - -0.177
     - +0.005

The constraints bound ``rst_n`` by a maximum delay of one core period from the pin (7.50 ns in release 3.0, 8.51 ns before), without clock latency and without a hold check, as sign-off asks of an asynchronous input, because it is asserted asynchronously and released through a synchronizer in each clock domain. The model writer leaves such a bound out and gives ``rst_n`` plain recovery arcs against the propagated clocks, about 2.3 ns looser than the bound. The views stage therefore replaces each arc of ``rst_n`` by a scalar setup arc at the value that allows the bound's latest arrival against the next edge of its clock, and ``make liberty-check`` holds it to the same value taken from flat timing. Against ``clk`` the value is the delay from the pin to the farthest register that it reaches. Against ``hclk`` the bound is still taken from the ``clk`` edge, since the two clocks are asynchronous, so that arc (the ``hclk`` period less the bound, plus the delay) only approximates it. The models give ``rst_n`` no hold arc.

Pins
----

Each signal pin lies on the edge that its data flow faces, on Metal4 along the north and south edges and on Metal3 along the east and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - centres along the edge
   * - north
     - Metal4
     - ``pix_*``, ``clk``, ``hclk``, ``rst_n``, ``ahb_hresetn``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``ahb_*``
     - 177
     - 1620.48 to 1789.44 µm from the west edge (releases 1.0 to 3.0: 1699.68 to 2037.60 µm)
   * - south
     - Metal4
     - ``diff_*``, ``scan_out[8:0]``
     - 48
     - 1648.32 to 1738.56 µm from the west edge (1799.52 to 1889.76 µm)
   * - west
     - Metal3
     - ``west_*``
     - 19
     - 347.76 to 498.96 µm from the south edge (385.56 to 536.76 µm)
   * - east
     - Metal3
     - ``east_*``
     - 19
     - 347.76 to 498.96 µm from the south edge (385.56 to 536.76 µm)

In release 4.0 the north pins are 0.96 µm apart, on every second Metal4 track, so that all 177 fit in the central gap between the halves of the north macro row, and the south pins 1.92 µm apart; in releases 1.0 to 3.0 both rows are 1.92 µm apart. The cascade pins are 8.4 µm apart. Each pin shape reaches 0.72 µm into the die and is 0.2 µm wide. The positions are those of the released pin map of each outline, to which ``make pin-compare`` holds every build.

The pin map ``views/colusa_c2c_pins.csv`` is written from the final DEF. It holds one line for each signal pin, sorted by edge and then by offset, and no supply pins.

The released map of release 4.0 is ``doc/colusa_c2c_compact_pins.csv``, and that of releases 1.0 to 3.0 is kept as ``doc/colusa_c2c_pins.csv``. Each map's first line starts with ``#`` and names the script and the run that wrote it, and readers skip it. ``make pin-compare`` holds a build's LEF pins and pin map to the compact map: every pin must be there in the same order, with the same direction, edge and layer, and with its rectangle at the same place and of the same size within 1 nm. It also holds the names, directions, edges, layers and order along each edge to the map of releases 1.0 to 3.0, and each ``west_*`` pin to its ``east_*`` partner's offset. ``make port-access`` checks on the routed layout that the router reached every pin that a cell reads.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``pin``
     - port name, with the bit in brackets (``west_count[4]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``south``, ``east`` or ``west``
   * - ``layer``
     - ``Metal3`` or ``Metal4``
   * - ``offset_um``
     - centre of the pin along its edge, from the west edge on the north and south edges and from the south edge on the east and west edges
   * - ``x_um``, ``y_um``
     - centre of the pin shape, from the block's south-west corner
   * - ``width_um``, ``height_um``
     - size of the pin shape

Each ``west_*`` pin has the same offset, layer and size as its ``east_*`` partner, so the east pins of one copy meet the west pins of the copy placed against its east edge without routing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - pin centre on the north edge
     - domain
   * - ``clk``
     - up to 133.3 MHz (7.50 ns) in release 3.0, 117.5 MHz (8.51 ns) before
     - 25 MHz
     - 1853.28 µm
     - pixels, line buffer, lanes, registers, cascade
   * - ``hclk``
     - 62.5 MHz (16.0 ns), asynchronous to ``clk``
     - 25 MHz
     - 1855.20 µm
     - AHB-Lite slave

Each clock drives a delay chain below its pin and then a tree. At the slow corner (1.08 V, 125 C) the insertion delay from the pin to every sink, the SRAM clock pins included, lies between 2.0 and 2.7 ns, with at most 0.6 ns between the earliest and the latest sink. The root delay is trimmed on the routed wires so that the middle of each clock's routed spread lies at 2.35 ns, the middle of the window, and each end keeps at least 0.15 ns inside the window for extraction differences between the block and the chip. The chip balances each copy's ``clk`` and ``hclk`` pins as sinks with an insertion delay of 2.35 ns at the slow corner. The port budgets count from the mean arrival over the block's sinks, which lies above the middle of the spread on ``clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - earliest
     - latest
     - middle of the spread
     - mean
     - skew
   * - ``clk``
     - 5,196, 16 of them SRAM clock pins (A_CLK and A_BIST_CLK of each macro)
     - 2.166 ns
     - 2.527 ns
     - 2.347 ns
     - 2.446 ns
     - 0.361 ns
   * - ``hclk``
     - 92
     - 2.345 ns
     - 2.360 ns
     - 2.352 ns
     - 2.351 ns
     - 0.015 ns

These are the figures of the project's insertion script in *Sign-off of release 2.0*, on the flow's extraction at the slow corner without the on-chip variation derates. Release 3.0's ``clk`` sinks lie between 2.190 and 2.508 ns (0.318 ns), with the SRAM clock pins at the early end and the capture registers late, and ``hclk``'s sinks between 2.332 and 2.381 ns. Release 4.0's ``clk`` sinks lie between 2.219 and 2.542 ns (0.323 ns), in the same order, and ``hclk``'s between 2.340 and 2.364 ns. Release 5.0's ``clk`` sinks lie between 2.174 and 2.536 ns (0.362 ns) and ``hclk``'s between 2.343 and 2.356 ns, on the flow's extraction with the slow corner's wire capacitance. On the SPEF from which the timing models are written, sign-off's slow extraction, they lie between 2.258 and 2.699 ns (release 4.0: 2.328 to 2.683 ns), inside the specification's 2.0 to 2.7 ns. Each macro's A_BIST_CLK is tied to the net of its A_CLK, and the spare flip-flops' clocks are tied, so they are no sinks.

Release 5.1 is judged on sign-off's slow extraction, the one that the hand-off's slow SPEF and Liberty carry: its ``clk`` sinks lie between 2.187 and 2.521 ns (0.334 ns), the SRAM clock pins at 2.187 to 2.249 ns and their capture registers at 2.392 to 2.481 ns, and ``hclk``'s between 2.311 and 2.367 ns, all inside 2.15 to 2.55 ns (``make clock-insertion``, run record "Release 5.1"). The flow's own extraction reads every sink within 14 ps of that file. The late end keeps 0.029 ns to 2.55 ns and 0.179 ns to the specification's 2.7 ns for the chip's fill and extraction.

The Liberty models carry the window as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, tables over the transition at the pin. At three of their transitions:

.. list-table::
   :header-rows: 1

   * - model
     - pin
     - 0 ns (ns)
     - 0.039 ns (ns)
     - 0.097 ns (ns)
   * - ``colusa_c2c_slow.lib``
     - ``clk``
     - 2.143 to 2.477
     - 2.166 to 2.500
     - 2.200 to 2.533
   * - ``colusa_c2c_slow.lib``
     - ``hclk``
     - 2.281 to 2.337
     - 2.305 to 2.361
     - 2.340 to 2.396
   * - ``colusa_c2c_typical.lib``
     - ``clk``
     - 1.362 to 1.581
     - 1.382 to 1.600
     - 1.411 to 1.629
   * - ``colusa_c2c_typical.lib``
     - ``hclk``
     - 1.423 to 1.459
     - 1.444 to 1.481
     - 1.476 to 1.512
   * - ``colusa_c2c_fast.lib``
     - ``clk``
     - 0.919 to 1.077
     - 0.934 to 1.092
     - 0.957 to 1.114
   * - ``colusa_c2c_fast.lib``
     - ``hclk``
     - 0.949 to 0.974
     - 0.967 to 0.992
     - 0.993 to 1.018

Each pair is the minimum and the largest rising path from the pin to a sink, without derates. The insertion check drives the pin from the constraints' ``sg13g2_buf_4``, whose edge arrives between the second and third columns, so it reads 2.187 to 2.521 ns. With a sharper edge at the pin than 0.02 ns the earliest ``clk`` sink of the slow model lies under 2.15 ns (2.143 ns at 0 ns). Release 5.0's slow model gave 2.230 to 2.671 ns for ``clk`` at 0 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - asserted
     - released
   * - ``rst_n``
     - ``clk``, and the slave's view of the core
     - asynchronously, active low
     - through a two-flop synchronizer on ``clk``, and another on ``hclk`` for the AHB-Lite slave
   * - ``ahb_hresetn``
     - ``hclk``, AHB-Lite slave only
     - asynchronously, active low
     - synchronously to ``hclk`` by the chip, with no synchronizer in the block

``rst_n`` may fall at any time against either clock. Its release is timed as sign-off times it, within one core period of a ``clk`` edge (7.50 ns in release 3.0) including the delay inside the block, and the timing models carry that bound as setup arcs (Timing views). A release that misses the bound is still resolved by the synchronizers, at worst one cycle later, so the chip can drive the eight copies from one net. Copies whose synchronizers release in different cycles run their bank frames up to three cycles apart, which the count chain allows (Colusa-C2C interface document, section Cascade). ``ahb_hresetn`` must rise on ``hclk`` within the 7.2 ns input budget of the AHB-Lite ports, as AHB-Lite requires, because the block times its release by recovery and removal checks and does not synchronize it.

A core reset alone returns the control state of the ``clk`` domain and the configuration registers (CTRL, PITCH, GAIN and the coefficient table) to their reset values. The line buffer keeps its contents, but no row written before the reset is read after it. ``pix_ready``, ``diff_valid``, ``east_row_sync`` and ``east_count_valid`` are low from the assertion of ``rst_n`` until software sets CTRL.enable again, A copy whose core alone was reset takes the count chain east of it out of step. In release 5.2 software must re-arm the copies east of it between two swaths before the east end's counts are valid again (Colusa-C2C interface document, section Cascade, and section Row of eight below), and the chip should therefore reset the cores of all eight copies together. In release 5.3 the copies drop the stale counts at the next swath's start, and the east end's counts are right from the first output row of the first swath that the reset copy runs again.

A core reset also stops a memory test run, whose results then read as not run. A fabric reset alone returns the AHB-Lite slave to idle with ``ahb_hreadyout`` high and leaves the core running, a memory test run included. An access that the core had already started is finished by the core, so a write in it is done whole or not at all. The first transfer after the reset is accepted in its first cycle, and an access to a core register then takes extra wait states until the core has seen the end of any earlier request.

Around a core reset, ID is answered as usual. An access to any other register ends with ERROR if its address phase starts while ``rst_n`` is low or within a short window after it rises, completes normally once a few more ``hclk`` cycles have passed, and may end either way in between. An access already waiting for the core when ``rst_n`` falls ends with ERROR, and a write in it is done whole or not at all. The cycle counts of these windows are given in the Colusa-C2C interface document, section Clocks and resets.

At power-up the chip should use this order:

#. Hold ``rst_n`` and ``ahb_hresetn`` low, and ``test_mode`` and ``scan_en`` low, while the supply rises.
#. Start ``clk`` and ``hclk``. Both synchronizers of ``rst_n`` need clock edges to release.
#. Release ``rst_n``.
#. Release ``ahb_hresetn`` on an ``hclk`` edge, late enough after the rise of ``rst_n`` that an access to a core register completes normally. If the fabric reset ends earlier, software keeps to ID until then.
#. If the SRAMs are to be tested at power-on, run the memory test on each copy (section Memory test) before CTRL.enable is set. The eight copies can run it at once.
#. Program each copy over AHB-Lite, first the coefficient table while CTRL.enable is 0 if the cubic kernel it resets to does not suit, then PITCH and GAIN, and last CTRL, with the chain head set on the westernmost copy only.

Each copy then takes pixels from the first word with ``pix_sof``.

Abutment
--------

The west inputs go straight into flip-flops and the east outputs come straight from flip-flops. The east outputs are timed to arrive within 3.0 ns of the clock with 10 fF of load (an output delay of 4.50 ns at 7.50 ns, 5.51 ns at 8.51 ns), and the west inputs to be captured with 3.0 ns of input delay, both counted from the mean clock arrival in the block. Two abutted copies whose clocks are balanced therefore meet setup within one core period with nothing between their pins.

The clocks of two abutted copies come from different branches of the chip's tree, and no delay can be added between abutted pins. The block's constraints guarantee 0.5 ns either way at all corners. Hold on the west inputs sets that bound, since they are timed with a minimum input delay of -0.5 ns, so a copy's clock may arrive up to 0.5 ns after that of its west neighbour without the neighbour's next east output overrunning the copy's west port registers. The other direction, a west neighbour whose clock arrives late, costs setup on the west inputs, which keep far more slack than 0.5 ns. Timed with the arcs of both neighbours, release 5.1's seams tolerate more, from 3.555 ns early to 0.991 ns late (section Row of eight).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack of the west inputs, slow corner
     - +2.67 ns
     - timing of the hand-off's ``colusa_c2c_func.sdc`` in OpenROAD on the layout and sign-off extraction of *Sign-off of release 2.0*
   * - hold slack of the west inputs beyond the -0.5 ns minimum, fast corner
     - +0.13 ns (``west_count[6]``)
     - the same timing run
   * - both figures for release 3.0
     - west inputs +1.441 ns setup (slow), +0.13 ns hold beyond the minimum (fast, ``west_count_tag[0]``)
     - run record "Release 3.0", path report and the same hold check on sign-off's fast extraction

The westernmost copy is the chain head (CTRL.chain_head set). It ignores its west inputs, which can be tied low. The east outputs of the easternmost copy carry the row-sync bundle and the swath's total count of nonzero differences in each row.

Row of eight
------------

``make row`` builds the row that the chip places from the hand-off of the build and checks it. Eight copies of the GDS stand at a pitch of the die width, 3386.88 µm, each west edge on its neighbour's east edge, with the pin shapes as the hand-off GDS carries them. The top netlist ``colusa_c2c_row`` holds eight instances, ``copy_0`` the westernmost and chain head with its west inputs tied low, each ``east_*`` bit wired to the next copy's ``west_*`` bit of the same name, and ``copy_7``'s east outputs left for the chip. ``clk`` and ``hclk`` are shared ports, every other port is the copy's own. Nothing of the row is committed. The seam checks ran on release 5.1's layout (run record "Row of eight") and again, with the same figures, on the build of release 5.2's release run, whose GDS is release 5.1's (run record "Release 5.2"), and ``make signoff`` runs the seam geometry, the seam connectivity and the seam timing among the project's own checks.

The seam timing assumes that every ``clk`` pin of the row sees one common arrival and applies the specification's uncertainty (0.25 ns for setup, 0.05 ns for hold) at the release's 7.50 ns, with 5% OCV as sign-off applies it. The models' setup and hold arcs already carry the block's 5% derate on the capture copy's tree and west input path, and their clock-to-output arcs none, so a chip that applies its own 5% derate to the models, as it does to its cells, times the seams as flat timing of two copies does (within 4 ps). Without any derate at the top the models read 0.09 to 0.22 ns less slack than flat timing without derate. Every seam is the same path, an ``east_*`` flip-flop through an output buffer to the pin and from the neighbour's pin through an input buffer and three hold delay cells to its ``west_*`` port flip-flop, so the seven seams give the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - seam geometry, all seven seams
     - every one of the 19 pairs meets its partner on Metal3 across the full 0.2 µm width; the nearest other shapes lie 0.335 µm (Metal3), 0.375 µm (Metal2), 0.380 µm (Metal4) and 0.385 µm (Via2, Via3) from the seam, against spacings of 0.21 and 0.22 µm
   * - seam connectivity, a window 150 µm either side of the seam
     - 19 nets, one for each pair, none touching another pair or a supply
   * - the kit's DRC deck, main rules, on windows 100 and 150 µm either side of the seam of two copies
     - no marker within 125 µm of the seam; 6 M2.a markers where the 100 µm window cuts wires, gone in the 150 µm window; and 4,096 metal1_pin_Offgrid markers in each window, all inside the SRAMs and the same as the SRAM macro shows alone (1,024 a macro), whose inside the block's DRC takes as the kit's black box
   * - seam slack with the models, 5% OCV, worst of the seven seams
     - slow corner setup +3.555 ns, hold +2.398 ns; fast corner setup +5.708 ns, hold +0.991 ns (without derate +3.722, +2.549, +5.780 and +1.057 ns)
   * - flat timing of seam 0, two copies' netlists with sign-off's extraction of each
     - every path within 4 ps of the models, slow and fast, setup and hold
   * - neighbour skew tolerated, the east copy's ``clk`` arrival minus its west neighbour's
     - from -3.555 ns to +0.991 ns with 5% OCV (-3.722 to +1.057 ns without derate), set by setup at the slow corner and hold at the fast corner
   * - chain through eight copies of the RTL, core resets released over four cycles so that all four bank-frame phases and all seven neighbour lags occur
     - the east end's count and tag equal the whole 2,048-pixel row in 33 of 33 output rows, one every 76 cycles; each copy's differences equal the reference model's; no copy sets STATUS.chain
   * - the same on eight copies of the final netlist, zero-delay
     - 33 of 33 rows
   * - one copy's core reset in the middle of the output rows, then the re-arm of the copies east of it
     - the east end's counts are right in every row of the next swath (13 of 13); without the re-arm in none (0 of 13)
   * - releases 6.0 and 6.1, RTL and final netlist: two swaths in lockstep
     - 33 of 33 rows and 13 of 13 rows of the second swath right, no STATUS.chain (release 5.3 the same on its RTL and ECO 3's netlist)
   * - releases 6.0 and 6.1: one copy's core reset in the middle of the output rows, with and without the re-arm
     - before the reset every row right; within that swath no wrong count leaves the east end without STATUS.chain set in some copy; every row of the next swath right (13 of 13)
   * - releases 6.0 and 6.1: the same with the reset in a swath's last output row (release 5.2's silent miscount)
     - every row of the next swath right (13 of 13), its first row of tag 0 included
   * - releases 6.0 and 6.1: one copy enabled after a swath's input began
     - that copy idles through the swath; every row of the next swath right (13 of 13)
   * - release 6.1's seams, ``make row`` on its views
     - 7 seams of 19 pairs; no marker of the kit's main rules within 125 µm of the seam; with 5% OCV setup +3.487 ns slow, hold +0.951 ns fast, neighbour skew tolerated from -3.487 to +0.951 ns; the models within 4 ps of flat timing (release 6.0: +3.557 and +0.975 ns)

The east end's ``east_row_sync`` pulse comes 14 cycles after the head's first beat of a row, two cycles for each copy. Its count comes 16 cycles after the head's, two cycles for each copy and two more where the first copy after the head holds the head's count until its own count of the row is final, at the largest frame lag. The count of a row therefore leaves the row 18 cycles after the head's last beat of the row, and the chip reads one count every 76 cycles at the workload's rate.

.. image:: figures/seam.png
   :width: 300
   :alt: the seam between two abutted copies: the west copy's Metal3 wires end in east pins on the seam line and the east copy's west pins continue them

The picture shows the seam between copies 0 and 1 over the four ``row_sync`` pins, 12 µm either side of the seam line (white), with Metal1 to Metal4 and their vias in the kit's layer colours: each Metal3 wire of the west copy ends in its 0.72 by 0.20 µm east pin on the seam, where the east copy's west pin continues it. It is ``make row-picture`` on the row built from a copy of release 5.2's release build (run record "Release 5.2").

Power
-----

The block has one supply pair. The SRAMs' array supply is joined to ``VDD`` inside the block. The supply pins are vertical TopMetal1 straps over the full height of the die, ``VDD`` and ``VSS`` alternating 37.8 µm apart, and TopMetal2 is free for the chip over the whole block.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - centre of the westernmost strap
     - pitch
   * - ``VDD``
     - TopMetal1
     - 44 (48 in releases 1.0 to 3.0)
     - 3.6 µm
     - 66.78 µm
     - 75.6 µm
   * - ``VSS``
     - TopMetal1
     - 45 (49)
     - 3.6 µm
     - 28.98 µm
     - 75.6 µm

The drop analysis assumed a chip grid of TopMetal2 straps running east to west every 90 µm, ``VDD`` and ``VSS`` alternating, so that each net has a strap every 180 µm, with the first ``VDD`` strap 45 µm and the first ``VSS`` strap 135 µm above the south edge. The block was fed only where these straps cross its supply pins, each point held at the supply. In release 4.0's 846.72 µm die that gives 220 ``VDD`` feed points in five rows (at 45, 225, 405, 585 and 765 µm) and 180 ``VSS`` feed points in four rows (at 135, 315, 495 and 675 µm), so the top ``VSS`` straps run 160 µm past their last feed over the north macro row; ``signoff/power_sources.toml`` lists them. Releases 1.0 to 3.0 had 240 and 245 feed points, ``VSS`` also at 855 µm. A chip grid that crosses the straps less often than this needs the drop analysed again.

The specification allows a static drop of 3% of the supply on each rail, shared between the block and the chip because their drops add. The block's drop from its feed points to its cells is 0.046% on the worse rail in functional operation and 0.041% while the memory test runs. A cell in the block sees that drop on top of the chip's drop at the nearest feed points, so the chip's share is the rest of the 3%. During the memory test every SRAM is accessed in every cycle, and the block draws 2.8 times its functional power, most of it in the SRAM rows along the north and south edges. The chip's own analysis should take that case for the time the test runs, with all copies that it tests at once.

.. list-table::
   :header-rows: 1

   * - figure
     - functional workload
     - memory test
     - source
   * - power, typical corner
     - 30.8 mW
     - 86.6 mW
     - sign-off, *Sign-off of release 2.0* and ``make mbist-power``
   * - of it in the eight SRAMs
     - 8.5 mW
     - 64.2 mW
     - the same runs
   * - static drop on the worse rail, typical corner (1.20 V)
     - 0.55 mV (0.046%)
     - 0.50 mV (0.041%)
     - the same runs
   * - static drop on the placed database
     - 0.187% (own check)
     - 0.182% (own check)
     - ``scripts/power_drop.tcl``, run record *Memory test power case*

These are release 2.0's figures at 117.5 MHz. Dynamic power grows with the clock, and release 3.0 at 133.3 MHz draws 36.0 mW on the workload and 99.0 mW during the memory test, 72.7 mW of it in the SRAMs, with a static drop of 0.060% and 0.055% of VDD (run record "Release 3.0"). Release 4.0 draws 35.6 mW on the workload and 98.4 mW during the memory test, 72.7 mW of it in the SRAMs, with a static drop of 0.057% (0.68 mV) and 0.058% (0.69 mV) on the worse rail, and 0.205% on the placed database with the memory test (own check, run record "Release 4.0"). Release 5.0 draws 12.6 mW on the workload in sign-off's power check, which weighs the SRAMs' clock states as if their enables were independent, and 20.0 mW with the SRAM pins as the RTL drives them; it draws 5.06 mW enabled and waiting for a swath and 5.37 mW with CTRL.enable 0 after reset, against 27.07 and 15.13 mW (section Idle power of the design plan's release 5.0). It draws 88.0 mW during the memory test, 72.3 mW of it in the SRAMs, with a static drop of 0.082% (0.99 mV) on the workload and 0.084% (1.00 mV) during the memory test on the worse rail, and 0.323% on the placed database with the memory test (own check, run record "Release 5.0"). A chip that sizes its grid for the workload should take the figure with the pins as driven. Release 5.1 draws 12.8 mW on the workload in sign-off's check and 20.2 mW with the pins as driven, 88.3 mW during the memory test, 72.3 mW of it in the SRAMs, with a static drop of 0.070% (0.84 mV) in both cases and 0.346% on the placed database with the memory test (own check, run record "Release 5.1"), and 5.30 mW enabled and waiting for a swath and 5.62 mW with CTRL.enable 0 after reset; its tighter clock tree costs about 0.2 mW against release 5.0. Over 20 output rows at the sustained row rate it draws 56.17 mW in sign-off's check and 75.48 mW with the SRAM pins as driven (release 5.0: 55.94 and 75.25 mW; release 4.0: 74.95 and 76.82 mW; run record "Power at the sustained row rate").

Scan
----

All flip-flops are scan flip-flops, stitched into nine chains after placement. No chain changes clock, so the block has no lockup latches. The chain inputs are on the north edge and the outputs on the south edge, each behind a buffer.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - length
   * - 0, 4
     - ``scan_in[0]``, ``scan_in[4]``
     - ``scan_out[0]``, ``scan_out[4]``
     - ``clk``
     - 712 each
   * - 1, 2, 3, 5, 6, 7
     - ``scan_in[1]`` to ``scan_in[3]``, ``scan_in[5]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[3]``, ``scan_out[5]`` to ``scan_out[7]``
     - ``clk``
     - 713 each
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``hclk``
     - 92

The lengths above are release 5.0's, 5,794 flops in all, from the flow's scan-chain report of its release run; its chains hold the registers that release 5.0 adds, the banks' write data among them. Release 3.0's chains are 647 flops (chains 0, 2 and 5), 648 (chains 1, 3, 4, 6 and 7) and 92 (chain 8), 5,273 in all, and they differ from release 2.x's in order and content. Release 4.0's have the same lengths, stitched anew by location, so their order differs from release 3.0's. The other 106 spare flip-flops of release 4.0 are in no chain. The lengths above come from the flow's scan-chain report in *Sign-off of release 2.0*, and they add up to the 5,272 flops that the scan shift simulation of the same run shifted. In release 2.1 chain 6 holds 648: ECO 2's flip-flop, STATUS.clamped, lies between ``lane[2].u_lane.u_back.product[1][5]`` and ``product[1][2]``, and the 5,273 flops shift exactly (*ECO 2 sign-off*). The memory test's controller and collar flip-flops are in these chains. The other spare flip-flops (104 in release 2.0, 103 in release 2.1) are in none, and their clocks are tied. A chain's order can be traced in the hand-off netlist from its ``scan_in`` port.

.. list-table::
   :header-rows: 1

   * - operation
     - ``test_mode``
     - ``scan_en``
     - ``clk`` and ``hclk``
   * - functional
     - 0
     - 0
     - up to 133.3 MHz (release 3.0) and 62.5 MHz
   * - scan shift
     - 1
     - 1
     - 25 MHz each

``test_mode`` bypasses both synchronizers of ``rst_n``, so in scan test the core reset comes straight from its port. ``rst_n`` and ``ahb_hresetn`` must be high while the chains shift. ``scan_en`` puts the flip-flops on their scan inputs, holds the SRAMs disabled on both their ports and opens every clock gate. ``test_mode`` holds each SRAM's A_BIST_EN low, so scan never runs a macro from its BIST port. The block's clock gates are all the kit's ``sg13g2_slgcp_1`` with ``scan_en`` on the scan enable, so each flop behind a gate shifts whatever the gate's enable. The capture cycle between shifts (``test_mode`` 1, ``scan_en`` 0) clocks the functional paths and has no constraint mode of its own. Joining chains of different copies, or a ``clk`` chain to the ``hclk`` chain, is left to the chip, which must time those joins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup and hold slack in scan shift, worst corners
     - +1.913 ns, +0.088 ns (release 2.1: +1.336 ns, +0.089 ns; the setup figure is the 8.51 ns crossing bound, which holds in every mode)
     - sign-off, *Sign-off of release 2.0* and *ECO 2 sign-off*
   * - scan shift simulation of the routed netlist through each chain
     - 0 bad bits in 9 chains of 5,272 flops
     - project script in *Sign-off of release 2.0*
   * - both figures for release 3.0
     - ``shift`` setup +1.440 ns, hold +0.098 ns; 0 bad bits in 9 chains of 5,273 flops
     - run record "Release 3.0"
   * - both figures for release 5.0
     - ``shift`` setup +0.931 ns, hold +0.081 ns; 0 bad bits in 9 chains of 5,794 flops
     - run record "Release 5.0"

No ATPG pattern set or fault coverage is delivered with the block.

Memory test
-----------

The eight SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Release 2.0 tests them at speed from inside the block, through each macro's BIST port, with a controller beside the register file and a collar at each macro. The test is started and read over AHB-Lite, so it needs no pin, no chip BIST and no test clock of its own. It runs March C- with a solid and a checkerboard background and then a mask element on all eight macros at once, and it reports a fail flag for each macro and the first failure with its macro, March element, address and lowest failing bit (Colusa-C2C interface document, section Memory test; design plan, section Memory test).

To run it, software on the chip or the tester does the following on each copy.

#. With CTRL.enable at 0, read MBIST until bit 3 (ready) is 1. After a core reset it is 1 at once. After CTRL.enable is cleared during a swath it rises once the output row in progress and the line buffer writes have finished.
#. Write 1 to MBIST. An ERROR response means that the datapath was not idle, and the start had no effect.
#. Read MBIST until bit 1 (done) is 1. The run takes 12,298 ``clk`` cycles, 104.7 µs at 117.5 MHz and 92.2 µs at 133.3 MHz; the testbench measured 12,304 cycles from the completion of the start write to the completion of the first read that showed done. Reads during the run are allowed.
#. Bit 2 (fail) is 0 for a good copy. Otherwise bits 15 to 8 name the failing macros (macro 2b is the north macro of bank b and 2b+1 its south macro, bank 0 westmost) and MBIST_FAIL gives the first failure.
#. Set CTRL.enable. The line buffer's contents are undefined after a run, as after a core reset, and the next swath starts with ``pix_sof``.

In production test the tester runs these steps over AHB-Lite with ``clk`` at the chip's functional frequency, so the arrays and their bit masks are tested at speed, with ``test_mode`` and ``scan_en`` at 0. At power-on the chip can run the same steps before it enables the copies (section Resets). The copies are independent, so all eight can run at once, each drawing 86.6 mW at the typical corner at 117.5 MHz against 30.8 mW in functional operation (section Power). A core reset during a run stops it, and a fabric reset does not.

``scan_en`` holds both ports of each macro disabled while the chains shift, and ``test_mode`` holds A_BIST_EN low, so scan neither writes nor reads the arrays. Scan test reaches the logic around the macros up to their pins, the memory test's registers included. An ATPG tool without a model of the macro leaves the paths from the read data pins into the capture flip-flops untested, and the memory test covers them at speed.

Metal fill
----------

The block is signed off without fill. Its GDS holds no filler shapes on any layer, and its parasitics, timing models and sign-off timing were extracted without fill. The chip's fill covers the block, so the chip's timing of the block's paths must be extracted with that fill in place, because fill adds coupling capacitance to nets that the block's own sign-off never saw.

Without fill the block misses the density rules of the kit's SG13G2 Layout Rules (sections 5.6, 5.16 to 5.18, 5.22 and 5.25). The densities below are over the block's outline of 3,402,697 µm², from the kit's density deck run on release 1.0's GDS (run record *Release 1.0*). Release 2.0 has the same grid and outline and more cells in the same rows, and its GDS has no result of the density deck: a run of the whole deck was stopped in the extra rules after 2 hours 12 minutes. The local rules use windows of 800 by 800 µm stepped by 400 µm, 18 of them over the block. Every such window lies wholly inside the outline, since the block is 922.32 µm high, so fill around the block can not raise them. Release 4.0's kit deck run (run record "Release 4.0") found 12 density rules with 60 markers over its 3386.88 by 846.72 µm outline: the global rules AFil.g, M1.j to M5.j, TM1.c and TM2.c, and the local rules M2Fil.h to M5Fil.h in 16, 8, 12 and 16 windows. Release 5.0's run (run record "Release 5.0") found the same 12 rules with 52 markers, the local rules in 16, 4, 8 and 16 windows, and release 5.1's (run record "Release 5.1") the same rules and windows. The densities below were not measured again on any of them.

.. list-table::
   :header-rows: 1

   * - layer
     - density of the block
     - global limits
     - 800 µm windows
   * - Activ
     - 31.85%
     - 35% to 55%
     - all within 25% to 65% (AFil.g2, AFil.g3)
   * - GatPoly
     - 25.03%
     - 15% minimum
     - no window rule
   * - Metal1
     - 25.58%
     - 35% to 60%
     - 10 of 18 below 25%, lowest 21.7% (MFil.h), none above 75%
   * - Metal2
     - 16.34%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 11.7% (MFil.h), none above 75%
   * - Metal3
     - 19.83%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 16.1% (MFil.h), none above 75%
   * - Metal4
     - 20.06%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 13.6% (MFil.h), none above 75%
   * - Metal5
     - 16.60%
     - 35% to 60%
     - 18 of 18 below 25%, lowest 14.4% (MFil.h), none above 75%
   * - TopMetal1
     - 9.47%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 0%
     - 25% to 70%
     - no window rule

The chip's fill must do the following over the block.

- Metal1 to Metal5 are filled inside the block's outline until every 800 µm window holds at least 25% (MFil.h) and the chip reaches 35% on each layer (M1.j, Mn.j), with the filler's spacing of 0.42 µm to the block's metal (MFil.c).
- TopMetal1 is filled in the 34.2 µm gaps between the block's supply straps, at least 3.0 µm from them (TM1Fil.c), until the chip reaches 25% (TM1.c). The straps alone give the 9.47% above.
- TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's straps and TopMetal2 fill together must hold 25% to 70% over the block (TM2.c, TM2.d).
- Activ is short of its global 35% (AFil.g) but every window meets its bounds. The chip can make up the difference outside the block or with Activ filler in the block's 10 µm margin and the SRAM channels. The standard-cell rows are full, and their fill cells already carry Activ and GatPoly.

These areas are kept free of fill:

- The eight SRAMs (784.48 by 191.34 µm each) on Activ, GatPoly and Metal1 to Metal4, which the macro draws, together with the 6 µm halo along the edge that carries their Metal2 signal pins and faces the logic between the two macro rows. The kit's macro carries no exclusion layer, so the chip draws the nofill layers of Activ, GatPoly and Metal1 to Metal4 (datatype 23 in the layer table of the SG13G2 Layout Rules, section 2) over each macro. Metal5 and TopMetal1 fill may pass over the macros, as the block's own Metal5 straps and wires do.
- The cascade pins on the east and west edges (Metal3, 0.72 by 0.20 µm, 19 on each edge at 8.4 µm pitch from 385.56 to 536.76 µm above the south edge). The chip is best filled flat after the eight copies are placed, so that the filler sees the pins of both abutted copies. Fill drawn inside the block's own cell instead must stay at least 0.42 µm inside the east and west edges, or it can come closer than that to the neighbour's pins and wires.

Known weaknesses
----------------

What the runs found and did not close, for release 6.1 unless a release is named. The README keeps one line for each open item.

* Mutants that no test at the ports can tell from the design survived release 2.x's draw within the bars (run record "Memory test: RTL, model and testbench", run record "Sign-off of the closure"). An inverted clock on one capture clock gate moves the capture to the falling edge of the same cycle, which zero-delay simulation cannot see, and the clock gate wrapper's assertions, which catch it, are not active in mutant runs. At 7.50 ns the mutant that opens the slave's request gate one ``hclk`` cycle late is caught by run ``workload``, since two core periods (15.0 ns) are now less than that cycle. Six mutants survive the draw of releases 3.0 and 4.0 (28 of 30 and 16 of 20 caught): the inverted clock above, the two registers without reset (``params_valid``, ``rows_load``), the stuck window test in the swath switch, the ``!core_rst_n`` term of the memory test controller's gate, and the reads of bank 1 into capture registers that the next row loads again, each argued equivalent at the ports in release 2.x's records. Release 5.0's RTL draws five of them again (29 of 30 and 16 of 20 caught: ``params_valid``, ``rows_load``, the window test, the controller's gate term and the bank 1 reads). A draw on its first gated RTL also left an inverted clock pin on a write-data gate beside a macro, which moved the load to the falling edge while the head held the same word; that gate is not in the released RTL.
* STATUS.clamped's set term holds off the set-up of a swath's first center row, but a step and that set-up cannot meet in a reachable state, so no test sets the two in one cycle.
* The core reset also opens 74 of the 144 clock gates, those of the registers that it clears, so that a simulation that starts with the core reset already low clears them. Sign-off's recovery and removal checks cover the release edge at those registers.
* The reset windows of the AHB-Lite slave, the held response through a core reset and the whole-or-nothing write cut by a fabric reset rest on the structural argument in the interface document and the crossing bound (7.50 ns at the grade). Zero-delay simulation cannot split a sample, no simulation with timing was run, and the crossings check does not judge reset-domain crossings.
* The testbench's assertions, and the row sequencer's, assume a simulation that starts from zero or from reset.
* The timing models carry the crossing bound on ``rst_n`` as setup arcs, and against ``hclk`` that arc only approximates it (integration notes, Timing views). They do not carry the minimum pulse width of the flip-flops' asynchronous clear.
* The kit's density rules fail on a block without fill (12 rules with 52 markers on releases 5.0 and 5.1, and 60 on release 4.0, 13 with 88 on releases 2.x and 3.0, run records "Release 5.1", "Release 5.0" and "Release 4.0"), so the chip's fill must cover the block and the chip must extract the block's nets with it. The extra and density rules take over an hour and run through ``make full-drc``, outside ``make signoff``.
* No ATPG pattern set is delivered. The bench bounds the memory test's busy and done at the register to the duration of one read, and checks its exact run timing at the SRAM pins.
* The memory test's checkerboard follows this project's reading of the macro's datasheet, whose scrambling section gives the address bits of another size (design plan, section Memory test, Backgrounds).
* The memory test's power and drop on the placed database are judged by the project's own check (``scripts/power_drop.tcl``), on ideal clocks and placement estimates (run record "Memory test power case"). Sign-off's power and ir checks were tried again on release 5.1's placed database with the installed version and stopped as before ("extraction found no routed net").
* Rounding toward zero gives the correction a dead band set by GAIN, and the outer-tap gradient sign keeps a small noise bias between whole-row phases that pulls C toward a whole-row pitch on long featureless stretches (design plan, section Correction).
* Sign-off's comparison of the synthesized netlist with the RTL is not a full proof for the lanes' back-copy pixel registers (458 of the compare points in releases 3.0 to 5.0), which rest on 20,000 random cycles in each of 64 runs. The crossing of ``rst_n`` in scan shift is listed with its reason and not verified.
* The comparison of the bench's SRAM model with the kit's is functional and zero-delay (run record "SRAM model against the kit's model").
* The arbiter's tie rule cannot be seen at the ports, and the plan's two-lane schedule is not built.
* The read path keeps +0.008 ns at 7.50 ns in release 6.1 (sign-off's slack +0.010 ns, the block's worst path, from bank 3's north SRAM to its center capture registers), against +0.051 ns (+0.059 ns) in release 6.0 and +0.230 ns in releases 5.1 to 5.3. The ECO stage sets each macro's clock 0.33 ns before the latest of its own capture registers, but no earlier than the latest sink of the block less the insertion window's room (0.35 ns) plus 0.03 ns, so that the root trim can keep the whole spread inside the window. In release 6.1's layout that floor holds bank 3's north macro at about 2.21 ns (2.23 ns as routed), and its center capture registers are the block's earliest sinks at 2.179 ns, so they are clocked before the macro; in release 6.0 bank 3's south capture registers were clocked about 0.12 ns after theirs. The path is met at the release bars and was not improved, since the macro cannot move earlier inside the window and later capture registers would need a change of the clock tree. The path was +0.230 ns in release 5.1 (release 5.0 +0.157 ns, release 4.0 +0.277 ns, release 3.0 +0.291 ns). It rests on each macro's clock leading its earliest capture register, 0.18 to 0.24 ns on sign-off's extraction, and on the tree builder's skew bound of 0.12 ns that keeps the registers inside 0.21 ns of each other; a tree with a wider spread put the earliest capture registers 0.05 ns after their macro and the path at +0.106 ns (run record "Clock window of release 5.1"). In the compact outline the path also rests on the capture registers' placement regions: without them the placer drew the registers up to 454 µm from their pins and the path fell to +0.070 ns (run record "Closure of the compact outline").
* Sign-off's power check weighs the SRAM macro's clock states by the product of the enables' duties, as if A_MEN, A_WEN and A_REN were independent. With A_REN from the read enable it reads the eight macros at 1.2 mW where their pins as driven give 8.6 mW, so release 5.1's ``power_mw`` of 12.8 mW is 7.4 mW under the workload's draw with the pins as driven (20.2 mW). In release 4.0 the same weighting read the macros 0.8 mW low. The goal is also judged with the pins as driven (``make power-as-driven``, ``tb/pending``). Glitch power is not counted by either.
* The workload's power falls so far because the workload spends most of its cycles filling the line buffer, where the gated lanes and the held select are still. Over 20 output rows at the sustained rate, a center row every 76 cycles, release 5.0 draws 75.25 mW with the SRAM pins as driven against release 4.0's 76.82 mW, and sign-off's check reads 55.94 against 74.95 mW mostly through its weighting of A_REN (run record "Power at the sustained row rate"). A chip that sizes its supply for streaming should take the sustained figure with the pins as driven.
* Holding each bank's write data costs hold delay cells at the macros: 2,050 delay cells from hold repair in release 6.1 (release 6.0: 1,934), 2,147 hold cells in release 5.1 (release 5.0: 2,084), about 1,200 of them on A_DIN, against 694 and 198 in release 4.0. Release 5.0's 2,084 drew 0.33 mW on the workload.
* The clock window holds on sign-off's extraction with 0.023 ns to spare at the late end (2.527 ns against 2.55 ns) and 0.029 ns at the early end in release 6.1 (release 6.0: 0.036 and 0.049 ns; release 5.1: 0.029 and 0.037 ns). The chip's fill adds capacitance to the block's nets, and the late end has 0.173 ns to the specification's 2.7 ns for it. Releases 4.0 and 5.0 were judged on the flow's extraction, which read every via at a tenth of its resistance; on sign-off's extraction their sinks lie between 2.328 and 2.683 ns and between 2.258 and 2.699 ns (run record "Extraction correlation of release 5.1").
* The ECO stage's trims of the root chains and of the macros' clock branches are chosen on estimates and land up to 0.09 ns off once routed. It repeats them on the re-routed wires for up to four rounds; on release 6.1's layout ``clk``'s middle ended 0.007 ns from its aim against a tolerance of 0.005 ns and four macros 0.016 to 0.028 ns from their aims against 0.01 ns (release 6.0: 0.011 ns, and five macros 0.012 to 0.036 ns; release 5.1: 0.007 ns, and three macros 0.020 to 0.047 ns), with some trims alternating between two buffers from round to round. Every sink still lies inside the flow's aim of 2.175 to 2.525 ns.
* The crossing bound from the fabric to the core keeps +0.304 ns in release 6.1 (release 6.0: +0.364 ns, release 5.1: +0.332 ns, release 5.0: +0.930 ns) and sets the scan shift mode's worst setup: a path from the AHB-Lite slave's request index to the register file's response data through five buffers that repair strung on the select and two weak gates driving long wires. The ECO stage repairs setup only under 0.1 ns, so it was not reached.
* The flow's fast-corner setup figure is not comparable with sign-off's: its worst path starts at ``test_mode``, which the flow times free and sign-off's functional mode holds at 0.
* Release 5.0's tree built without ``sg13g2_buf_16`` saved 0.58 mW on the workload in three attempts, but each left the latest sink about 0.02 ns over the end margin, and release 5.0 kept the tree of its trial. That was judged on the flow's extraction and was not tried again on release 5.1's.
* Global routing of release 6.1 leaves 107 gcell edges 112 tracks over the capacity that the layer adjustments leave for the detailed router, none over the layers' capacity, and the router routes them with 0 violations (release 6.0: 128 edges, 138 tracks; release 5.1: 156 edges, 174 tracks; release 5.0: 156 edges, 166 tracks; release 4.0: 51 edges).
* Each tied input has its own tie cell, about 20,000 µm² more than merged ties, so that repair does not buffer a constant across the band.
* The flow repeats exactly only at its thread count (``THREADS=8``); runs at 4 threads in the trial and closure placed the design differently (run record "Trial of the compact outline at 224 rows").
* In release 5.2, after a core reset of one copy in the row, the copies east of it keep counts that nothing flushes, and a kept count of an earlier swath can meet a west count of a later row with the same two-bit tag. Without the re-arm of the interface document the east end then sends one wrong count with STATUS clear in every copy: 893 for a row of 642 when copy 3 was reset in the last output row of a swath, with STATUS.chain set one row later (run record "Row of eight"). A chip with release 5.2 must re-arm or reset all eight cores together. Releases 5.3 to 6.1 drop those counts at the next swath's start; within the swath of the reset the chain still passes counts of other rows, each with STATUS.chain set in some copy.
* The drop rests on the limit that a swath's last west count reaches the west port register before the next swath's first output row. A west count that comes later finds the new swath's kept counts and is judged against them, which is outside the chain's rules; the row meets the limit with about 128 row times to spare.
* Release 5.3 takes the drop at a copy's own first beat one cycle early, from stage D's signal, so a west count held in the cycle before the first beat is sent unchanged 16 cycles later with STATUS.chain set, a count that matches the oldest kept count then is held instead of summed, and a held count judged then is lost (run record "Function checks of release 6.0"). Its line into the core's request synchronizer is a gate of the request and its block, which can pulse at the edge that releases the block after a short core reset, so the core can take a write whose access ended with ERROR. Both are mended from release 6.0 on.
* The mutant that opens the newest count's gate in a drop's cycle cannot be seen at the ports, since the newest count is written again before it is read, and it survives the bench; the equivalence check proved its cascade equal to the design's from reset, and it is not among sign-off's faults.
* The lockstep comparison with release 5.2's RTL skips the east count ports and STATUS.chain while the two chains hold different counts after a swath start, so a fault of the chain in that time is left to the testbench. The row simulation cannot see a drop one cycle early, since in a row the cycle before a copy's first beat of a swath holds no arrival, judgement or final count; the testbench's swath-start run and the lockstep catch it.
* The request line's simulation takes the skew between the request and its block as one transport delay of 0.2 ns at every ``clk`` phase, and the check of the synchronizers' inputs reads the netlist's data paths, not its reset pins. ``request_line`` is cleared through an AND of ``core_active`` and ``ahb_hresetn``, which can only make the line fall.
* The SRAM macro's own layout has 1,024 Metal1 pin shapes 1 nm off the kit's 5 nm drawing grid, which the kit's main DRC rules flag (metal1_pin_Offgrid) once the macro's inside is read. The block's sign-off takes the kit's macros as black boxes, and the seam check counts these markers apart by comparing them with the macro alone. A chip-level DRC that reads the macros' insides will see 1,024 markers for each of the 64 macros of a row.
* The seam checks stand on the two-copy seam, so connectivity and the kit's DRC are run over windows 150 µm either side of it, and flat timing covers seam 0. The other six seams are the same geometry and the same netlist, which the seam geometry check and the models time on all seven. The row simulation's lockstep run makes only the first copy after the head hold a west count, since two cycles a copy always make up a frame lag of at most three cycles further east.
* The wait-state simulation decides only between four wait states and more than four: the split between five and six is held by the range of 4 to 6 alone. It is zero-delay, with drawn delays on the two handshake bits only, and a synchronizer that resolves more than one edge late is not modelled (run record "Four wait states of the 133 MHz grade").
