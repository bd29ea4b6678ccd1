========================================
057 Revision 2 record of timed endpoints
========================================

Run 056's revision 2 sign-off failed only its record check, on one figure
that ``runs/signoff.csv`` lacked:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

Run 055 had written the first record of ``lcf_fabric_rev2`` with a list of
``--only`` groups that left out the ``constrained`` check, which gives
``timed_endpoints``. In run 056's clone and on its layouts, ``signoff run
signoff/lcf_fabric_rev2.toml --only constrained --record -j 8`` passed and
wrote the missing row (48 min, most of it in the single-threaded timing
audit):

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 2886 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=31238

The other 20 rows of run 055 were left as they were. Run 058 compares with
them all.
