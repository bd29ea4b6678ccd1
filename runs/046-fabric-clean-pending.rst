=============================================
046 Fabric sign-off with the pending list cut
=============================================

Run 045 passed every check of the fabric but failed on the rows of
``signoff/pending`` that no longer matched anything. This run repeats the
whole sign-off on the same layouts (79 minutes at ``-j 12``) after those
rows were removed.

1. Result
=========

Every check passed except one item of ``record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2112 s
   PASS  ir           2 of 2 items passed, 3506 s
   PASS  clocks       13 of 13 items passed, 4540 s
   FAIL  record       22 of 23 items passed, 0 s
           fail pending/*: nothing fails under the pending row lcf_fabric:record: remove the row
   SIGNOFF FAIL lcf_fabric (not signed off): 29 passed; failed: record

The row for the missing record had been removed from the working copy
eight minutes after this run started, and the run had already read the
list. Every figure lay within 2% of the rows that run 045 recorded, and
the figures equal run 045's (setup +16.1 ps, hold +5.6 ps, IR drop
1.31%).

2. Follow-up
============

Run 047 repeats the run with the empty list in place from its start.
