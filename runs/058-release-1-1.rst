==============================
058 Release 1.1 signed off
==============================

Release 1.1 was made again after runs 056 and 057, from a fresh clone of
commit ``6a6a69e`` with an empty build folder (``build`` linked to an empty
cache folder), by one ``make release``. Before its first sign-off began,
the clone was fast-forwarded to ``c5a7073``, which adds only the record row
of run 057, so every sign-off ran on that commit. The run rebuilt every
level, built revision 2 on the released fabric, ran the three sign-off
configurations with ``--release`` (the slice at 14 jobs, then the fabric
and revision 2 side by side at 7 each), the own checks on both fabric
layouts, and ``make handoff``. It took 1 h 55 min and ended with exit
status 0.

The verdicts were:

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  frozen       8 of 8 items passed, 320 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 170 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcf_fabric_rev2: 32 passed; not applicable: antenna, rebuilt
   own checks: PASS      (release 1.0 layout)
   own checks: PASS      (revision 2 layout)

The slice, fabric and revision 2 final DEFs are byte-equal to those of run
056 for the slice and fabric, and to a build of the same commit in the
working folder for revision 2. Revision 2's routing stage held 15,000
released nets and left 92 free over the new cells, and its timing ECO
stage reported ``every scene meets both margins, nothing to repair``. All
18 stand-alone hand-off SDCs read back with 0 warnings.

The figures of revision 2 against release 1.0 are given in the table
below, from the three sign-off configurations of this run and from ``make
own-checks`` and ``make own-checks-rev2``.

========================================  ============  ============
Figure                                    Release 1.0   Revision 2
========================================  ============  ============
Cells added, removed (frozen)             -             23, 8
Cells resized, moved (frozen)             -             0, 0
Nets rerouted (frozen)                    -             131
Nets rerouted (change report)             -             108
Placed cells of the top                   36,894        36,909
Setup, func, SS                           +13.6 ps      +13.4 ps
Hold, func, FF                            +7.7 ps       +7.0 ps
Setup, shift, SS                          +7256.0 ps    +7254.6 ps
Hold, shift, FF                           +7.8 ps       +7.8 ps
Flat setup, func SS (own check)           +13.4 ps      +12.6 ps
Flat hold, FF, every mode (own check)     +7.2 ps       +7.2 ps
Register skew, SS / FF (own check)        49.8 / 84.9   49.8 / 86.0
core_clk top register insertion, SS       466.0-515.8   467.2-517.0
cfg_clk register insertion, SS            467.2-491.3   467.2-491.4
Top static IR drop (sign-off)             1.31%         1.31%
Summed IR drop VDD / VSS (own check)      1.91 / 1.89%  1.91 / 1.89%
Power, SS (sign-off, estimate)            308.69 mW     308.69 mW
Wire length of the top                    880,849 um    881,926 um
Routing and DRC violations                0, 0          0, 0
Scan flops in 136 chains                  67,277        67,279
========================================  ============  ============

Hold at FF in the functional mode is 0.7 ps lower than in release 1.0 and
0.4 ps lower than in run 056, and it is within the record's bar of 2% of
the period. The change report of this run opens with:

.. code-block:: text

   cells added 66 (43 fillers), removed 113 (105 fillers), resized 0, moved 0
   nets added 23, removed 0, rerouted 108 (of which 51 with changed pins)

What was not run: capture mode at the functional clock, as in release 1.0.
