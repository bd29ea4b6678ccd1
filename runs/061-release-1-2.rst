===============
061 Release 1.2
===============

Run 061 made release 1.2 from a fresh clone of commit ``78874e4`` with an
empty build folder: one ``make release``, 2 h 8 min, exit status 0. It
rebuilt the slice, the fabric of release 1.0, revision 2 on the released
fabric, and the compact derivative from revision 2's sources, ran the four
sign-off configurations with ``--release``, the own checks on the three
fabric layouts, and the hand-off. The commits after ``78874e4`` change
documents, run records, the tool notes, the opening comment of
``flow/lcf_fabric/fast_hold.tcl`` and the stage that the fabric's picture
target draws, and no layout or check.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_rev2: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_compact: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       22 of 22 items passed, 0 s
   own checks: PASS   (each of make own-checks, own-checks-rev2, own-checks-compact)

Every report says ``release: true``. The derivative's goals held: die area
143,477 um2 (goal 143,500), top cell area 4,641.0 um2 (4,891) and power
308.51 mW at TT (308.7). Its planted fault, the floorplan at the release's
outline, was caught by the floorplan check (``FAIL  channels``). Revision
2's ``nets_rerouted`` was 131 again. The hand-off read all 24 stand-alone
SDC files, six per level, with 0 warnings, and wrote the derivative's
abstract LEF (``MACRO lcf_fabric``, ``SIZE 535.68 BY 267.84``).

2. Layouts against earlier runs
===============================

The final DEFs and netlists were compared byte for byte with ``cmp``:

========================  ===================================  ======
Layout                    Compared with                        Result
========================  ===================================  ======
Slice                     run 058 (``6_final.def``, ``.v``)    equal
Fabric, release 1.0       run 058 (``6_final.def``, ``.v``)    equal
Revision 2                run 058 (``6_final.def``, ``.v``)    equal
Compact derivative        run 060 (synthesis, placement, ECO,  equal
                          FF hold stage, ``6_final.def``,
                          ``.v``)
========================  ===================================  ======

The fabric's shared scripts changed for the derivative (a settings hook,
the counters' region and their clock tap, both under settings that the
release leaves at their old values), so releases 1.0 and 1.1 were rebuilt
here to show that they did not move. A rebuild of both in the working
build folder before this run gave the same result.

3. Figures
==========

The own checks of the three layouts are listed in the table below.

================================  ==============  ==============  ==============
Own check                         Release 1.0     Revision 2      Derivative
================================  ==============  ==============  ==============
Skew, SS / FF (ps)                49.8 / 84.9     49.8 / 86.0     48.1 / 64.3
Flat setup SS / hold FF (ps)      +13.4 / +7.2    +12.6 / +7.2    +18.3 / +7.2
SLVT share of the top             11.6%           11.6%           9.1%
Summed IR drop, VDD / VSS         1.91% / 1.89%   1.91% / 1.89%   1.99% / 1.95%
Scan shift                        136 chains      136 chains      136 chains
================================  ==============  ==============  ==============

Every sign-off figure of the derivative lay within 2% of run 060's record
(22 of 22), and the table of run 060 holds for this run.

4. Not checked here
===================

CI (``make ci`` through ``.ci/run`` with an empty home) ran on a fresh
clone of ``489ae4c``, whose code is that of the final commits: 21 of 21
steps passed in 19 min 59 s, with the derivative's lock, design and bench
checks (96 s), its early sign-off (96 s) and its floorplan check (3 s). It
was not run on ``78874e4`` itself. The SRAMs' views are typical-only, so
the timing, power and IR figures are estimates.
