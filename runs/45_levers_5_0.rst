Levers of release 5.0
=====================

The breakdown of release 4.0 (run record "Power breakdown of release 4.0") gave 10.42 mW to
registers on the free clock, 2.96 mW to the group select and crossbar and 1.8 mW to the SRAMs'
A_DIN pins, and found that the workload keeps the lanes busy in 9.4% of its cycles. The RTL
levers were built in that order and each measured on its own layout: the RTL with the levers
up to that row, through the whole flow at 8 threads and sign-off's power check on the
workload. Each layout differs from the next in placement too, so each step carries some
tenths of a milliwatt of layout noise. ``scripts/power_breakdown.py`` gave the figure with the
SRAM pins as driven for every build.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - build
     - RTL
     - flow
   * - A
     - release 4.0's RTL with the lane window and the gates of the lanes' pipelines, the
       correlator's total and sum and ``diff_data``: 7098c98's files, with the bank, SRAM
       wrapper, line buffer, pixel input, cascade, register file and control of f7a8a90
     - 225a3f2
   * - B
     - A and the group select held outside the lane window
     - 225a3f2
   * - C
     - B and the SRAM pins: A_REN from the read enable, the address registers gated, A_DIN held
       by a copy of the write data beside each macro
     - 225a3f2
   * - D
     - C and the gates of the pixel data register and of the west port registers (7098c98)
     - 2efe790, with the root chain aimed at 2.45 ns
   * - E
     - D with each bank's write data held at the source instead (4bb610a)
     - as D

Results
-------

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - build
     - power check
     - step
     - SRAMs in the check
     - pins as driven
     - step
     - estimate of the step
   * - release 4.0 (run record "Release 4.0")
     - 35.62
     -
     - 9.69
     - 36.42
     -
     -
   * - A, lane gates
     - 24.90
     - -10.72
     - 9.69
     - 25.70
     - -10.72
     - about 7
   * - B, group select held
     - 21.35
     - -3.55
     - 9.69
     - 22.15
     - -3.55
     - about 7 alone
   * - C, SRAM pins
     - 13.49
     - -7.86
     - 1.22
     - 20.91
     - -1.24
     - 0.34 and about 1.2
   * - D, pixel data and west port gates
     - 12.76
     - -0.73
     - 1.23
     - 20.17
     - -0.73
     - about 0.5
   * - E, write data held at the source
     - 12.65
     - -0.11
     - 1.23
     - 20.06
     - -0.11
     - part of 1.31

The lane gates gave more than their estimate, which had left the multipliers and the
crossbars' mux trees with the group select: once the taps hold, those trees stop too (crossbar
2.14 mW in release 4.0, 2.21 mW in A, 0.31 mW in B). The held select then removed the
first-level muxes and the repair buffers on the select's wires (repair buffers 2.48 to
1.94 mW).

Build C's step is 7.86 mW in the power check and 1.24 mW with the pins as driven. The power
check weighs each of the macro's clock states by the product of the duties of A_MEN (0.105),
A_WEN (0.052) and A_REN, as if the three were independent. With A_REN the inverse of A_WEN its
duty was 0.948, and the product counted reads at 0.094 of the cycles against 0.053 and writes
at 0.0003 against 0.052. With A_REN from the read enable its duty is 0.053, and the product
counts reads at 0.005 of the cycles. The macros read 1.22 mW in the check and 8.64 mW with their
pins as driven. The real gains of build C are A_DIN (1.78 to 0.29 mW) and the idle edges with
A_REN low (0.34 mW), less the hold cells that the held write data needs. The goal is also
judged on the figure with the pins as driven (``make power-as-driven``), and ``tb/pending``
lists that with its reason.

Build D's step is the pixel data register (64 registers loaded in every cycle in release 4.0)
and the west port registers, which the workload's random west inputs toggled in every cycle
while the block was the chain head.

Build E puts the four copies of the write data at the write buffer instead of beside the
macros, so the other banks' data wires stay still too. Its sign-off setup slack was +0.234 ns
against D's +0.089 ns. Both leave about 970 hold delay cells on A_DIN (release 4.0: 198): each
copy drives one macro pin and is placed near it, and the macro's hold time on A_DIN is 0.37 ns
at the fast corner, so every bit needs a delay cell. All hold cells draw 0.16 mW in build E.

Not built
---------

Operand isolation of the multipliers was not built: with the taps gated, the multipliers and
sums draw 0.32 mW in build E, all of it inside rows.

Idle power
----------

Sign-off's power check over the idle windows of ``make power-idle`` on build E's layout gave
5.42 mW with the block enabled and waiting for a swath (release 4.0: 27.07 mW) and 5.25 mW
with CTRL.enable 0 after reset (release 4.0: 15.13 mW).
