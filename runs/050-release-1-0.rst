==========================================================
050 Release 1.0: make signoff, release runs and hand-off
==========================================================

A fresh clone of commit ``f87b3b3`` with ``build/`` linked to an empty
cache folder ran ``make signoff`` (sign-off at ``-j 8``). It rebuilt both
levels from synthesis through the timing ECO stage to GDS in 13 minutes,
ran the slice's and then the fabric's whole sign-off, and then the
project's own checks. Both levels passed, with the record check comparing
every figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 55 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 184 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   own checks: PASS

The whole target took 1 hour 40 minutes. Once the layouts were built, the
release runs (``signoff run --release`` at ``-j 7``, own output folders)
ran on the same layouts beside it, the slice and then the fabric. The
release flag fails on any open item and compares the figures with the
record instead of writing it. Nothing is pending, and no fault is listed
for releases only, so the release runs judged the same items as the plain
runs and gave the same figures:

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` then built every view from the signed-off files in 43
seconds. The slice's LEF, three Liberty views and GDS were copied from the
files that the fabric's sign-off read and compared byte for byte, and all
12 stand-alone SDCs read back with their netlist and SPEF with 0 warnings.

The rebuilt layouts are the same bytes as those of run 049 (slice DEF and
views, fabric netlist and DEF compared), so every figure repeats. The table
below sets them beside runs 043 (slice) and 047 (fabric), the last runs
before the timing ECO stage and the new top netlist.

==============================  ==============  ==============  ==============
Figure                          043 / 047       049             050
==============================  ==============  ==============  ==============
Slice setup, SS                 +41.5 ps        +42.7 ps        +42.7 ps
Slice hold, FF                  +7.2 ps         +7.2 ps         +7.2 ps
Fabric setup, SS                +16.1 ps        +13.6 ps        +13.6 ps
Fabric hold, FF                 +5.6 ps         +7.7 ps         +7.7 ps
Flat timing, setup / hold       +16.6 / +7.2    +13.4 / +7.2    +13.4 / +7.2
Register skew, SS / FF          47.3 / 66.9 ps  49.8 / 84.9 ps  49.8 / 84.9 ps
Register insertion, SS          456.6-504.0 ps  466.0-515.8 ps  466.0-515.8 ps
Summed IR drop, VDD / VSS       1.91 / 1.89%    1.91 / 1.89%    1.91 / 1.89%
Fabric placed cells             36,918          36,894          36,894
Fabric wire length              903,807 um      880,849 um      880,849 um
Fabric power, TT                308.7 mW        308.7 mW        308.7 mW
==============================  ==============  ==============  ==============

What moved since runs 043 and 047 moved in run 048, and run 048's record
gives the cause. The slice's one-buffer change in the ECO stage altered its
SS view, the top's synthesis read that view and gave 72 cells fewer, and
the top's placement and wires followed, so the wire length fell 2.5% and
the FF skew rose by 18 ps. Run 049 recorded the new figures, and run 050
repeated them.

The layout pictures of run 049 therefore show the released layouts. The
record file was not written again, since the slice's setup slack (+42.7 ps
against +41.5 ps recorded) lies well inside the check's 2%. CI
(``.ci/run`` with an empty HOME) on a fresh clone of commit ``f87b3b3``
passed all 14 steps in 16 minutes, started once the sign-off runs had
reached their single-threaded checks. Not run: timing in scan capture,
which no mode covers (design review C7).
