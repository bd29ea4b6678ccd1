======================================================
049 Closure sign-off from a clean checkout, both levels
======================================================

A fresh clone of commit ``720400c`` with ``build/`` linked to an empty cache
folder ran ``make release``, which is ``make signoff`` with the release
flag on each sign-off run. It rebuilt both levels from synthesis through the
timing ECO stage to GDS in about 12 minutes, with the same bytes as run 048
(slice DEF and views, fabric netlist and DEF compared). The slice's run
passed at the release bars, with its four planted faults caught:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 56 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The fabric's release run was stopped, because its record check would fail
on the wire length that run 048 had shown to move with the ECO stage, and
the command refuses to record in a release run. The fabric's whole
sign-off was run in the same clone with ``--record`` instead (69 minutes at
``-j 14``), followed by ``make own-checks``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1491 s
   PASS  clocks       13 of 13 items passed, 3466 s
   PASS  faults       4 of 4 items passed, 113 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own checks: PASS

The figures against the runs they replace are listed in the table below.

==============================  ==============  ==============
Figure                          043 / 047       049
==============================  ==============  ==============
Slice setup, SS                 +41.5 ps        +42.7 ps
Slice hold, FF                  +7.2 ps         +7.2 ps
Fabric setup, SS                +16.1 ps        +13.6 ps
Fabric hold, FF                 +5.6 ps         +7.7 ps
Flat timing, setup / hold       +16.6 / +7.2    +13.4 / +7.2
Register skew, SS / FF          47.3 / 66.9 ps  49.8 / 84.9 ps
Register insertion, SS          456.6-504.0 ps  466.0-515.8 ps
Summed IR drop, VDD / VSS       1.91 / 1.89%    1.91 / 1.89%
Fabric placed cells             36,918          36,894
Fabric wire length              903,807 um      880,849 um
Fabric power, TT                308.7 mW        308.7 mW
==============================  ==============  ==============

The skew at FF rose by 18 ps with the new top netlist and stays inside the
100 ps limit. ``make handoff`` then built every view in the same clone in 44 seconds, and
all 12 stand-alone SDCs read back with 0 warnings. Not run here: the fabric
at the release bars (its figures now stand in ``runs/signoff.csv``, so a
release run can compare them). CI (``.ci/run`` with an empty HOME) on a
fresh clone of commit ``720400c`` passed in 19 minutes.
