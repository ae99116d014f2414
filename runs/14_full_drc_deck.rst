The kit's whole DRC deck
========================

The sign-off configuration leaves out the kit's extra DRC rules (``extra_rules = false``)
and its density rules, which together take over an hour on this die. They run from their
own configuration, ``signoff/colusa_c2c_decks.toml``, with the same limits and design
description, through ``make full-drc``. The target runs the sign-off command's drc check
alone into ``build/signoff/decks`` and is not part of ``make signoff``.

``make gds THREADS=4`` built the GDS at commit eb91a97 in 1 minute 39 seconds. The RTL
(4638d2d), constraints, flow scripts and GDS merge of that commit are the same as those of
the signed-off layout of `whole sign-off after the review fixes <12_review_signoff.rst>`_.
The GDS has the sha256 sum 910ff8dd5d90143223faa823497a7038ca1fa968e3c53bdafc692d1a666495ba.
``make full-drc THREADS=4`` then took 73 minutes 55 seconds. Because the die is over
1 mm², the command split the work into KLayout runs and gave each one core, or two for the
runs on tiles:

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - time (s)
     - markers
   * - main deck, wells
     - 9
     - 432
     - 0
   * - main deck, front end
     - 41
     - 486
     - 0
   * - main deck, back end
     - 540
     - 496
     - 0
   * - extra deck, device, well and layer rules
     - 179
     - 4,071
     - 0
   * - extra deck, LU.a
     - 1
     - 619
     - 0
   * - extra deck, LU.d
     - 1
     - 870
     - 0
   * - extra deck, LU.d1
     - 1
     - 634
     - 0
   * - extra deck, LU.c and LU.c1
     - 2
     - 3,908
     - 0
   * - extra deck, metal and via rules
     - 88
     - 545
     - 0
   * - density deck
     - every density rule
     - 1,330
     - 90

The report of the check:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 4429 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1844.64, 461.16) in colusa_c2c
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1844.64, 461.16) in colusa_c2c
           fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 522.32) in colusa_c2c, (1600.00, 522.32) in colusa_c2c, (400.00, 522.32) in colusa_c2c and 15 more
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1844.64, 461.16) in colusa_c2c
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1844.64, 461.16) in colusa_c2c
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL colusa_c2c_decks (not signed off): 0 passed; failed: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The GDS matched the database (no missing wire, no differing cell), and the deck item reads
``ran 862 KLayout rules, density``. Every rule of the main and extra decks is clean. Only the
density rules fail:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - reason
   * - AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c
     - 1 each
     - global minimum density over the block, which carries no fill
   * - TM2.c
     - 1
     - global minimum density of TopMetal2, which belongs to the chip and which the block does not draw
   * - M1Fil.h
     - 10
     - 800 µm windows under 25% of Metal1 without fill
   * - M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - 18 each
     - every 800 µm window under 25% without fill

The density deck's own report gives the global figures, over the block's outline of
3,402,697 µm² (its prBoundary). The window figures are those of the failing windows in its
markers. The limits are those of the kit's SG13G2 Layout Rules, sections 5.6, 5.9, 5.16 to
5.18, 5.22 and 5.25.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - global limits
     - 800 µm windows below the minimum
   * - Activ
     - 31.87%
     - 35% to 55%
     - 0 of 18 (limits 25% to 65%)
   * - GatPoly
     - 24.88%
     - 15% minimum
     - no window rule
   * - Metal1
     - 25.68%
     - 35% to 60%
     - 10 of 18, 22.0% to 23.9%
   * - Metal2
     - 16.46%
     - 35% to 60%
     - 18 of 18, 12.1% to 16.0%
   * - Metal3
     - 20.54%
     - 35% to 60%
     - 18 of 18, 17.0% to 21.3%
   * - Metal4
     - 20.13%
     - 35% to 60%
     - 18 of 18, 12.2% to 19.9%
   * - Metal5
     - 17.01%
     - 35% to 60%
     - 18 of 18, 15.2% to 21.8%
   * - TopMetal1
     - 9.47%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 0%
     - 25% to 70%
     - no window rule

No layer comes near a maximum. The SRAMs themselves carry 38% Metal2 and 48% Metal4 over
their outline, so the lowest windows of those layers (12.1% and 12.2%) are the ones from
x = 1600 to 2400 µm, which take in the central gap between the macro columns. TopMetal1
holds only the supply straps, 3.6 µm wide every 37.8 µm.

The cause is in the flow by design. The finish stage places filler cells and draws no
metal, Activ or GatPoly filler, and the sign-off timing, parasitics and timing models are
those of the layout without fill. No flow change was made. Fill in the block would add
coupling to the nets of the signed-off layout, and TopMetal2 and the 35% global bounds are
the chip's in any case. The chip's fill covers the block instead, and the integration notes
(Metal fill) state what it must add and where it must keep out. Should a filled block be
wanted later, the GDS merge could draw the kit's filler shapes into the top cell, where the
sign-off command accepts them. Its extraction reads the database, though, and would not
see their coupling, so the timing would need a margin for it or an extraction with fill.

Not checked: the inside of the eight SRAMs, which the command treats as the kit's black
boxes; the kit's antenna deck (the sign-off configuration judges antennas with its own
antenna check); Magic's rules (``decks.magic``); and the density of the chip with its fill over
the block.
