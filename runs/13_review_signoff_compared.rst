Sign-off after the review fixes, record compared
================================================

``make signoff THREADS=8`` ran again in a fresh clone of commit 49c4a91, which adds only
documents and run records to the commit of
`whole sign-off after the review fixes <12_review_signoff.rst>`_. This time the record check
compared the run's figures with ``runs/signoff.csv`` and passed, so the flow and the sign-off
repeat from a clean checkout. The command took 24 minutes 7 seconds on 8 threads.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS colusa_c2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS four_state_sim 0 unknown samples on 11 control outputs
   PASS scan_shift 0 bad bits, 9 chains of 4889 flops each shift in exactly its length
   PASS clock_insertion 0.346 ns skew, every sink within 2.0 to 2.7 ns
   PASS check_liberty 0.016 ns worst difference (32% of its tolerance), 2418 arcs at 3 corners
   PASS check_budgets 3 judged targets met, aspect 4.000:1

Every figure equals that of the earlier run: setup +0.868 ns at the slow corner, hold
+0.036 ns at the fast corner, 0.056% static IR drop, no DRC marker.

Not run: the kit's extra and density DRC rules (``extra_rules = false``).
