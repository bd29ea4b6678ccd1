====================================
047 Fabric signed off (SIGNOFF PASS)
====================================

This run repeats the fabric's whole sign-off on the layouts of runs 043
(slice) and 044 (top), with ``signoff/pending`` empty from its start. It
took 67 minutes at ``-j 14``, and every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  clocks       13 of 13 items passed, 3319 s
   PASS  routing      6 of 6 items passed, 3990 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of runs 045 and 046, which the record check held
within 2%: setup +16.1 ps at SS, hold +5.6 ps at FF, IR drop 1.31% (VDD)
and 1.26% (VSS), 308.7 mW at TT. With the slice's run 043 (SIGNOFF PASS)
and the own checks on run 045's figures, both levels are signed off.

Not applicable, as the command reports: frozen (no ECO configuration),
antenna (the kit has no antenna rules), rebuilt (no rebuilt view listed)
and faults (no project fault listed).
