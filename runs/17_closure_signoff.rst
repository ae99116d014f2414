Sign-off of the closure
=======================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 3179813,
with an empty build folder, and took 31 minutes. The commit holds the changes of the
closure reading after run 13: the AHB-Lite slave deciding only from a two-flop copy of the
core reset state, clock gating throughout (`clock gating <15_clock_gating.rst>`_), the
root trim of both clock trees on the routed wires, the timing models of both modes, and the
testbench on the restated reset windows (`testbench on the restated reset windows
<16_bench_reset_windows.rst>`_). The locked limits now carry the outline as a goal on
``die_area_um2``. The run gave SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``, and every one of the project's own scripts passed. Its GDS is
byte-identical to those built from commit ddcf72f on 4 and on 8 threads (sha256 d1dbcb9b).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 131 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  electrical   19 of 19 items passed, 517 s
   PASS  slack        42 of 42 items passed, 525 s
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  lvs          10 of 10 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS colusa_c2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4892 flops each shift in exactly its length
   PASS clock_insertion 0.301 ns skew, every sink within 2.15 to 2.55 ns
   PASS check_liberty 0.015 ns worst difference (30% of its tolerance), 5024 arcs in 5 models
   PASS check_budgets 3 judged targets met, aspect 4.000:1

Misses burnt down
-----------------

Each class below was found on a layout of the changes before this run and fixed at its
cause.

Clocks. Run 12 had the SRAM clock pins at 2.089 ns, 0.089 ns above the insertion floor,
because the root chain was sized on placement estimates that run 0.1 to 0.2 ns above the
routed arrivals. The ECO stage now measures each clock's spread on the routed, extracted
wires and adds, removes or shortens the stage at the port until the middle of the spread
lies within 0.03 ns of 2.35 ns. The own insertion check keeps 0.15 ns inside each end of the
window. It fails on the run 12 layout (``FAIL clock_insertion 0.346 ns skew (clk min 2.089
ns under 2.15 ns)``).

Electrical. The first layout with the gates broke the SRAM data outputs' 64 fF limit at 14
pins (``A_DOUT[27]`` of bank 1 south at 84.68 fF, slow corner). The kit's Liberty gives the
limit as 6.4e-14 under a picofarad unit, so the flow saw no limit, and the placer's buffers
on those outputs lay up to 575 µm from the pin. The flow now reads run-time copies of the
SRAM views with the limit in picofarads, and the farthest buffer lies 139 µm from its pin.

Setup. With those buffers beside the pins, each drove three capture registers across the
channel at the smallest size, with a 0.47 ns slew, and setup fell to +0.764 ns. Setup repair
now works on every path under 0.9 ns rather than 0.1 ns, and the buffers are sized up.

Hold. The first gated layout missed hold by 0.071 ns at sign-off's fast corner on an SRAM
write-data pin where the flow's extraction showed +0.002 ns. The ECO stage now repairs every
end under 0.08 ns of hold, to 0.08 ns. On this layout it took fast hold from +0.003 to
+0.113 ns in the flow's extraction, with 233 cells added and 0 routing violations.

Timing models. Written in the functional mode as sign-off times it, the models gave
``rst_n`` plain recovery arcs, 2.3 ns looser than the constraints' 8.51 ns bound, and the
extended Liberty check failed on 12 arcs. The views stage now gives each arc of ``rst_n``
the setup value that allows the bound's latest arrival.

Flow only. The flow's own timing had shown -0.111 ns from ``test_mode`` into the slave's
address-phase registers after the root trim, a path that sign-off never times. It went with
the slave's new reset view, which ``test_mode`` no longer reaches through the state logic.

Reset synchronizer outputs used as data
---------------------------------------

The one-cycle ERROR came from a reset synchronizer's output used as data. Every use of
``core_active`` (the ``hclk`` side's synchronizer of ``rst_n``), ``core_rst_n`` (the
``clk`` side's) and ``ahb_hresetn`` in ``rtl/`` was read again for the same pattern.

.. list-table::
   :header-rows: 1

   * - signal
     - use
     - outcome
   * - ``core_active``
     - the slave's next state in CAPTURE and WAIT, ``finished_read`` into ``ahb_hrdata``, the clear of the request register, and a one-flop copy for new transfers and the hold-off
     - replaced by ``core_ready``, a two-flop copy without reset (``c2c_level_sync``)
   * - ``core_active``
     - asynchronous set of ``request_blocked``, which clears the request line to the core at once
     - kept: a reset use, whose output goes only to the request synchronizer
   * - ``core_rst_n``
     - asynchronous reset of the core's request synchronizer, so that after a short reset the core could take an old request again
     - the synchronizer has no reset, and the core takes a request only in its first cycle seen high since its reset (``request_seen``)
   * - ``core_rst_n``
     - load enable of the core's response registers, which have no reset, cleared at a different instant from the registers
     - the enable can now only fall under a reset, so a held answer stays as it was
   * - ``core_rst_n``
     - enable of 62 clock gates, the gates of the registers that the reset clears
     - kept: it changes asynchronously only while those registers are held in reset, and its release is timed by recovery and removal at them
   * - ``core_rst_n``
     - asynchronous reset in every other core unit
     - no data use
   * - ``ahb_hresetn``
     - asynchronous reset of the slave and the acknowledge synchronizer, straight from the port
     - no data use; its release is timed by recovery and removal, as AHB-Lite deasserts it on ``hclk``

Unreset core registers loaded from reset registers are read only inside the core, which is
itself in reset, and were not read one by one.

Against run 12
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - `run 12 <12_review_signoff.rst>`_
     - this run
   * - setup WNS, functional, slow corner
     - +0.868 ns
     - +1.030 ns
   * - hold WNS, functional, slow and fast corners
     - +0.295 ns, +0.036 ns
     - +0.338 ns, +0.092 ns
   * - scan shift, setup and hold, worst corners
     - +1.878 ns, +0.089 ns
     - +2.147 ns, +0.100 ns
   * - ``clk`` insertion at the slow corner, own script
     - 2.089 to 2.436 ns, skew 0.346 ns
     - 2.202 to 2.503 ns, skew 0.301 ns
   * - ``hclk`` insertion at the slow corner, own script
     - 2.529 to 2.534 ns
     - 2.294 to 2.316 ns
   * - west inputs at the fast corner (hold) and slow corner (setup)
     - +0.036 ns, +2.74 ns
     - +0.12 ns, +2.43 ns
   * - port register skew, worst
     - 0.106 ns
     - 0.050 ns
   * - static IR drop, worse rail
     - 0.056%
     - 0.048%
   * - power on the workload
     - 41.9 mW
     - 30.9 mW
   * - cells after synthesis
     - 27,209
     - 23,527
   * - utilization at the floorplan, same die
     - 52.1%
     - 51.2%
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.7%, 99.2%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Liberty, worst arc against flat timing
     - 0.016 ns, 2,418 arcs of 3 models
     - 0.015 ns, 5,024 arcs of 5 models

No figure of run 12 got worse except the mutant counts, whose draw changed with the RTL.
The west inputs' setup slack fell by 0.31 ns, since the cascade registers' clock now lies
further from the mean arrival that the port budgets count from. The west-input figures come
from a timing run of ``func.sdc`` in OpenROAD on this run's DEF and sign-off's extraction of
each corner, not from a sign-off report. The scan chains are 600 flip-flops each on ``clk``
and 92 on ``hclk``.

Mutants
-------

Six of the draw survive, within the bars. No test at the ports can tell any of them from the
design. Three were met before: an inverted clock on one capture clock gate, which moves the
capture to the falling edge of the same cycle, where the SRAM output is already valid in
zero-delay simulation (the wrapper's assertions catch it in normal runs, but mutants run
without assertions); ``params_valid`` and ``rows_load`` never reset, which the first clock
edges of the synchronized reset clear before any reader that the reset does not also hold
sees them; and the stuck window test in ``old_rows_left``, which takes the queued path of a
swath switch one cycle later with the same PITCH and GAIN and changes nothing at the ports.
Two are new. The slave's request index and direction loaded in WAIT rather than CAPTURE
load one ``hclk`` cycle (16 ns) after the request line can rise, and the core acts on a
request at the third ``clk`` edge after the rise, at least 17.02 ns later. Bank 1 accessed
whenever the center row lies in it adds reads whose words land only in capture registers
that the next frame loads again before the lanes use them. The record of the testbench on
the restated reset windows gives the traces behind these arguments.

Checks seen to fail
-------------------

Each check that the closure added or changed was seen to fail once on a bad input, in a
scratch copy that is not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - AHB-Lite protocol checker
     - the slave ends a waiting access with a one-cycle ERROR
     - ``ahb_hresp high with ahb_hreadyout high, not as the second ERROR cycle``
   * - ``reset_sweep``
     - the slave ends an access waiting at the reset with OKAY
     - ``waiting when rst_n fell, it ended OKAY``
   * - short core reset pulses
     - request line not blocked by the core reset
     - 5 errors, pulses of 2 to 17 ns
   * - clock gate wrapper's assertions
     - CLK pin of one capture gate inverted
     - ``gated_rise_with_clock`` fails at the first gated edge
   * - own insertion check
     - the run 12 layout
     - ``FAIL clock_insertion ... clk min 2.089 ns under 2.15 ns``
   * - Liberty check, both modes
     - one ``diff_valid`` clock-to-output table raised by 0.25 ns; one table value removed; models of the other mode
     - ``+0.251 ns off``; ``80 values for 9 by 9 points``; misses on the ``rst_n`` arcs

Not run here: the kit's extra and density rules (``make full-drc``, run 14 on the earlier
layout and again on this GDS for the release), and any simulation with timing of the reset
windows, which rest on the structural argument in the interface document.
