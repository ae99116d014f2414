The kit's whole DRC deck on release 2.0
=======================================

Release 2.0's GDS had no result of the kit's whole DRC deck: a run of ``make full-drc`` in an
earlier session was still in the extra rules after 2 hours 12 minutes and was stopped. This
run was started first in the session, in the clean clone of release 2.0's commit 5a01081 that
the release run had built (``make full-drc THREADS=8``). Its GDS is the release GDS, sha256
31326d8459f0d3f5517ecb7456894afaa2bdf07b3664c8199c4f3c9dfbd82c69. The machine was not idle:
during the run the ECO 2 synthesis, derivation and first layout runs, bench runs of the
patched sources and, in its first 30 minutes, a second KLayout run of the whole extra deck on
one core, started to read a log with rule times (stopped, since that deck prints none), shared
its 15 cores.

The drc check took 4,253 s (70.9 minutes), and ``make full-drc`` 71 minutes wall, 226 minutes
of CPU. The command split the deck into KLayout runs of one or two cores each:

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - time (s)
     - markers
   * - main deck, wells
     - nwell, nbulay tables
     - 294
     - 0
   * - main deck, front end
     - 12 tables
     - 476
     - 0
   * - main deck, back end
     - main table
     - 454
     - 0
   * - extra deck, device, well, seal and pad rules (``extra0``)
     - 179
     - 3,820
     - 0
   * - extra deck, LU.a
     - 1
     - 624
     - 0
   * - extra deck, LU.d
     - 1
     - 999
     - 0
   * - extra deck, LU.d1
     - 1
     - 843
     - 0
   * - extra deck, LU.c and LU.c1
     - 2
     - 3,418
     - 0
   * - extra deck, back-end rules (``extra5``)
     - 88
     - 568
     - 0
   * - density
     - density table
     - 1,514
     - 88

Where the time goes: the extra deck's logs print each rule's count only at their end, with no
time per rule, so the time is known per run. Two runs bound the check: the 179 front-end
rules of ``extra0`` (64 minutes) and the latch-up pair LU.c and LU.c1 (57 minutes), which
started together and ran on one core each; the other latch-up rules took 10 to 17 minutes
each. In the density run, whose log stamps each layer, Metal5 took 20 of its 25 minutes
(17:35:32 to 17:55:13). Release 1.0's run (`the kit's whole DRC deck <14_full_drc_deck.rst>`_)
took 4,071 s for the same front-end part.

Result: the main and extra rules found nothing. The density rules fail, as a block without
fill must, with the same 13 rules as releases 1.0 and 1.1 and 88 markers (release 1.0: 90):

::

    FAIL  drc          3 of 16 items passed, 4253 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M1Fil.h: 8 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M2.j ... M5.j: 1 each
            fail rule/M2Fil.h ... M5Fil.h: 18 each
            fail rule/TM1.c: 1, rule/TM2.c: 1

.. list-table::
   :header-rows: 1

   * - layer
     - density over the block
     - kit's range
   * - Activ
     - 32.01%
     - 35% to 55%
   * - GatPoly
     - 24.68%
     - 15% minimum
   * - Metal1
     - 26.02%
     - 35% to 60%
   * - Metal2
     - 16.49%
     - 35% to 60%
   * - Metal3
     - 20.66%
     - 35% to 60%
   * - Metal4
     - 20.52%
     - 35% to 60%
   * - Metal5
     - 17.76%
     - 35% to 60%
   * - TopMetal1
     - 9.47%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

The chip's fill must cover the block (integration notes, section Metal fill). The run of the
same deck on release 2.1's GDS is in `ECO 2 sign-off <32_eco2_signoff.rst>`_.
