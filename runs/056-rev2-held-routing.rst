========================================
056 Revision 2 routed with held neighbours
========================================

Run 054 missed the revision 2 goal ``nets_rerouted`` (785 against 400),
because the detailed router ripped up released neighbours of the 73 touched
nets to clear the violations of their first routes. Detailed routing became
a stage of its own (``flow/lcf_fabric/rev2_route.tcl``, commit
``ea119dd``). It makes every released net with a wire near the touched nets
a special net while the router runs, with its shapes copied as special
wires, so that the router treats it as fixed, and gives each net its own
wire back afterwards.

A first try before this run held every such net, and the router stopped at
once:

.. code-block:: text

   [ERROR DRT-0073] No access point for rev2_18/B2 (AO332x1_ASAP7_75t_L).
   6 pins have none (...). Fixed metal, fill, blockages, neighbours or the
   die's edge shut them in.

Held wires on M2 and M3 lay over the new gate ``rev2_18``, whose pins are
reached from M2. Nets with a shape on M1 to M3 over a new cell are
therefore left free. The stage then routed with no violation in its first
round:

.. code-block:: text

   rev2: held region -8.70 96.38 147.69 287.10 um
   rev2: 15000 released nets held, 92 left free over new cells
   rev2: routing round 1, 0 violations, 0 held nets freed

Run 056 was a fresh clone of ``ea119dd`` with an empty build folder and one
``make release`` (1 h 50 min). The slice and the fabric of release 1.0 gave
SIGNOFF PASS with ``--release`` again (30 and 31 checks), with final DEFs
byte-equal to run 054's. Revision 2 passed 31 checks, its goals among them,
and failed one:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 299 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 164 s
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL lcf_fabric_rev2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

Run 055 had written revision 2's record with ``--only`` groups that left
out the ``constrained`` check, so ``timed_endpoints`` was never recorded.
Run 057 recorded it. The own checks passed on both fabric layouts, and the
hand-off built every view.

The figures of revision 2 before and after the change are given in the
table below, from the sign-off of each run and from ``make
own-checks-rev2``.

========================================  ============  ============
Figure                                    Run 054       Run 056
========================================  ============  ============
Cells added, removed (frozen)             23, 8         23, 8
Cells resized, moved (frozen)             0, 0          0, 0
Nets rerouted (frozen)                    785           173
Nets rerouted (change report)             763           152
Setup, func, SS                           +12.4 ps      +12.5 ps
Hold, func and shift, FF                  +7.7 ps       +7.4 ps
Flat setup, func SS (own check)           +12.7 ps      +13.3 ps
Flat hold, FF, every mode (own check)     +7.2 ps       +7.2 ps
Register skew, SS / FF (own check)        49.8 / 85.0   49.8 / 86.0
Top static IR drop (sign-off)             1.31%         1.31%
Power, SS (sign-off, estimate)            308.69 mW     308.69 mW
Wire length of the top                    881,781 um    881,926 um
Routing and DRC violations                0, 0          0, 0
========================================  ============  ============

The change report (``build/lcf_fabric_rev2/reports/eco_changes.rpt``)
opens with:

.. code-block:: text

   cells added 66 (43 fillers), removed 113 (105 fillers), resized 0, moved 0
   nets added 23, removed 0, rerouted 152 (of which 51 with changed pins)

Of the 101 rerouted nets with unchanged pins, the routing stage rerouted
57 (the change report between the released final DEF and ``5_route.def``
gives 108 nets, 51 with changed pins). The other 44 were rerouted by the
timing ECO stage, although it repaired nothing: the change report between
``5_route.def`` and ``5_2_eco.def`` lists 44 nets with unchanged pins, 39
of them clock nets, whose wires near their pins the router rewrote at the
default width (``TAPER``, warning DRT-9920 in the stage's log). The timing
ECO now skips the routed repair when every scene meets both margins before
it (commit ``6a6a69e``), and release 1.0's fabric, which needs the repair,
gave a byte-equal ``5_2_eco.def``. The sign-off comparison counts 21 more
nets than the change report, as in run 054.

The skew at FF rose by 1 ps, because the top's core_clk register pins
read up to 1.2 ps later at FF (292.2 to 362.8 ps against 292.1 to 361.6 ps
in release 1.0), while its cfg_clk arrivals moved by 0.1 ps. Run 058, in
which the 39 clock nets were not rewritten, gave the same 86.0 ps, so they
are not the cause. The cause was not found.

What was not run: capture mode at the functional clock, as in release 1.0.
