===============
065 Release 1.3
===============

Run 065 made release 1.3 from a fresh clone of commit ``88a5c94`` with an
empty build folder: one ``make release``, 2 h 45 min, exit status 0. It
rebuilt the slice, the fabric of release 1.0, revision 2, the compact
derivative and both levels of the 1 GHz grade, ran the six sign-off
configurations with ``--release``, two at a time, the own checks on the
four fabric layouts, and the hand-off. The commits after ``88a5c94`` change
documents and run records only.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_rev2: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_compact: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz: 32 passed; not applicable: antenna, rebuilt
   PASS  goals        7 of 7 items passed           (lcf_fabric_1ghz)
   PASS  faults       1 of 1 items passed           (lcf_fabric_1ghz)
   PASS  record       22 of 22 items passed         (lcf_fabric_1ghz; lcf_slice_1ghz 19 of 19)
   own checks: PASS   (each of make own-checks, own-checks-rev2, own-checks-compact, own-checks-1ghz)

Every report says ``release: true``. The grade's goals held: slice cell
area 5,114.8 um2 (goal 5,172), top cell area 4,814.5 um2 (4,873), power
330.06 mW at TT (345) and die area 143,477 um2 (143,500). Its planted
faults were caught: the slice with the released clock failed the
constraint check, and the top with every slice 40 to 60 ps late failed the
own clock check's window. Both grade levels passed ``frozen`` against the
released slice and the compact top, and their ``record`` checks compared
every figure with run 064's rows. The hand-off read all 36 stand-alone SDC
files, six per level, with 0 warnings, and wrote the grade's abstract LEF
(``MACRO lcf_fabric``, ``SIZE 535.68 BY 267.84``).

2. Layouts against earlier runs
===============================

The final DEFs and netlists were compared byte for byte with ``cmp``:

========================  ===================================  ======
Layout                    Compared with                        Result
========================  ===================================  ======
Slice                     run 061 (``6_final.def``, ``.v``)    equal
Fabric, release 1.0       run 061 (``6_final.def``, ``.v``)    equal
Revision 2                run 061 (``6_final.def``, ``.v``)    equal
Compact derivative        run 061 (``6_final.def``, ``.v``)    equal
Grade slice               run 064 (``6_final.def``, ``.v``)    equal
Grade top                 run 064 (``6_final.def``, ``.v``)    equal
========================  ===================================  ======

The grade changed shared scripts (the slice's floorplan and the fabric's
pins, ECO and FF hold stages, settings and make files), each under a
setting that the releases leave unset, so releases 1.0 to 1.2 were rebuilt
here to show that they did not move. The GDS files are not compared, since
their headers carry the time they were written.

3. Own checks
=============

The own checks of the four fabric layouts are listed in the table below.
The first three repeat run 061's figures.

================================  ==============  ==============  ==============  ==============
Own check                         Release 1.0     Revision 2      Derivative      1 GHz grade
================================  ==============  ==============  ==============  ==============
Skew, SS / FF (ps)                49.8 / 84.9     49.8 / 86.0     48.1 / 64.3     40.1 / 56.7
Flat setup SS / hold FF (ps)      +13.4 / +7.2    +12.6 / +7.2    +18.3 / +7.2    +50.3 / +5.8
Clock window, limits (ps)         -100 / +10      -100 / +10      -100 / +10      -30 / +10
SLVT share, slice / top           0.5% / 11.6%    0.5% / 11.6%    0.5% / 9.1%     1.7% / 9.1%
Summed IR drop, VDD / VSS         1.91% / 1.89%   1.91% / 1.89%   1.99% / 1.95%   2.13% / 2.09%
Scan shift                        136 chains      136 chains      136 chains      136 chains
================================  ==============  ==============  ==============  ==============

The grade's flat timing in shift mode at SS leaves +1.5 ps of hold, its
thinnest own figure, as in run 064.

4. CI
=====

CI (``.ci/run`` with an empty home, ``make ci``) ran on a fresh clone of
``88a5c94`` beside this run and passed 25 of 25 steps in 21 min 13 s, the
grade's lock, design and early sign-off steps among them.

5. Not checked here
===================

The hand-off's stand-alone SDC files are read back with the handed-off
netlists and SPEF, not compared with sign-off's timing. Capture at the
functional clock is not timed.
