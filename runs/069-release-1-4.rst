===============
069 Release 1.4
===============

Run 069 made release 1.4 from a fresh clone of commit ``00d8596`` with an
empty build folder: one ``make release``, 3 h 24 min (12,247 s), exit
status 0. It rebuilt the slice, the fabric of release 1.0, revision 2, the
compact derivative, both levels of the 1 GHz grade, both levels of the
grade's base with spare cells and revision 3 on the base's top, ran the
nine sign-off configurations with ``--release`` (the slices three at a
time, then the tops two at a time), the own checks on the six fabric
layouts, and the hand-off. The commits after ``00d8596`` change
documents, CI and a picture target only.

A first attempt from a fresh clone of ``5f9229e`` stopped after 22 min in
revision 3's timing report stage, which found a slew miss that a repair
would have mended with a new cell. Sections 2 and 3 give the cause and
the fix.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_rev2: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_compact: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz_spare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 32 passed; not applicable: antenna, rebuilt
   own checks: PASS   (make own-checks, own-checks-rev2, own-checks-compact, own-checks-1ghz,
                       own-checks-spare, own-checks-rev3)
   exit 0 after 12247 s

Every report says ``release: true``. The goals of the three new
configurations held, as listed below from their reports.

.. code-block:: text

   lcf_slice_1ghz_spare   cell_area_um2 5159.7 (at most 5172)
   lcf_fabric_1ghz_spare  cell_area_um2 4772.6 (at most 4873)   power_mw 330.04 (at most 345)
                          hold_slack_ns 0.010929 (at least 0.006)
   lcf_fabric_1ghz_rev3   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
                          nets_rerouted 28 (at most 80)         power_mw 330.04 (at most 345)
   faults: spares_removed_in_region: the command exited with 2 and printed 'cells beyond, FAIL'
           spares_removed_in_west_block: the command exited with 2 and printed 'cells beyond, FAIL'
           new_cell_for_spare: caught by frozen:base_layers: 1 changes: rev3_new_nor2

Revision 3's ``frozen`` check kept base_layers, clock_tree, ports, pins,
pin_order, outline and the layers M6, V6 and M7 with 0 changes. The base's
top now also passes ``record``, which compares its figures with the rows
that run 067 wrote to ``runs/signoff.csv`` (cell area 4,772.6 against
4,869.8 um2, setup +47.6 against +34.9 ps, both within the check's
tolerance). After the release, both were signed off again in the working
build, on layouts byte-equal to the release's, with ``--record`` (SIGNOFF
PASS, 31 checks each, ``record`` not applicable while recording), and
their rows in ``runs/signoff.csv`` now hold this run's figures. The hand-off read its 54 stand-alone SDC
files with 0 warnings and wrote the spare lists of the base's slice (290
spares), the base's top (560) and revision 3 (560, 13 in use).

The memory peaked at 44.3 GB of 47 GB while the base and revision 3 were
signed off side by side. CI (``.ci/run`` with an empty home) ran on a
fresh clone of ``07b6cf8``, starting while the release's own checks and
hand-off ran, and passed 35 of 35 steps in 12 min 11 s. On a fresh clone
of ``89d49ec``, with nothing else on the machine, it passed 35 of 35 in
11 min 38 s, against 30 min 20 s in run 068. The steps now run in three
lanes, and the longest lane is revision 3's function and mutant checks
with the simulations.

2. Layouts against earlier runs
===============================

The final DEFs and netlists were compared byte for byte with ``cmp``:

=========================  =========================================  =========
Layout                     Compared with                              Result
=========================  =========================================  =========
Slice                      run 061 (``6_final.def``, ``.v``)          equal
Fabric, release 1.0        run 061                                    equal
Revision 2                 run 061                                    equal
Compact derivative         run 061                                    equal
Grade slice                run 064                                    equal
Grade top                  run 064                                    equal
Base slice                 run 067 (working build)                    equal
Base top                   run 067                                    different
Revision 3                 run 068                                    different
Base top, revision 3       the working build, rebuilt in this run     equal
=========================  =========================================  =========

The base's top in run 067 was not the one that the repository builds.
Its spare stage read the base slice's slow timing view, which its stamp
did not hold, and the working build had kept a result placed against an
older view of the slice, before the slice's routed repair was held to
310 ps (run 066). The spare stage's legalization then differed in one
place (legalized HPWL 640,561.2 against 640,561.1 um), the mirroring step
flipped 16,070 cells against 16,060, and every later stage followed from
there. Rebuilt with
the same inputs in the working build, the stage gave the fresh clone's
result. Every layout stage of the top now stamps both corners' slice
views.

3. Revision 3 on the rebuilt base
=================================

On the rebuilt base, the first attempt mapped the change onto the same 11
spares as run 068, but the NAND2 of ``rev3_3``, on group g35, reads
``_17029_``, whose nearest M2 to M4 wire runs 133 um away along the south
edge. The timing report stage stopped on it:

.. code-block:: text

   spare_g35_oai22/A1                    320.00  321.79   -1.79 (VIOLATED)
   Error: rev3_timing.tcl, 61 rev3: a repair would change cells: 1 slew, capacitance or fanout violations

A kept net whose nearest tap lies more than 50 um from its new pins now
feeds them through the free spare buffer nearest the tap, and its branch
ends on the buffer's input. A buffer placed half way was tried first, but
the nearest free buffer to that point was g35's own, next to the load,
since the half-way point lies over a slice. The buffer of group g00 now
stands 9.3 um from the tap.

The routing that followed left a cut spacing on V3 between the branch of
``_17030_`` and its kept net's via beside the tap, which the join would
have kept:

.. code-block:: text

   violation type: Cut Spacing
       srcs: net:_17030_ net:rev3_branch5
       bbox = (20.0880, 2.0880) - (20.1060, 2.1120) on Layer V3

A branch with such a violation against its own kept net, other than a
short or an end-of-line keep-out, now loses its wire and moves on to its
next tap. The branch moved to an M2 tap at the same distance (18.3 um),
and the routing had no violation but the 14 between branches and their
kept nets. The timing report stage then passed with no slew, capacitance
or fanout miss.

The figures of the base and revision 3, before (runs 067 and 068) and
after this run, are listed in the table below. Timing is sign-off's unless
an own check is named.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Base, run 067   Base, run 069   Rev. 3, 068     Rev. 3, 069
=====================================  ==============  ==============  ==============  ==============
Top setup, func SS                     +34.9 ps        +47.6 ps        +33.7 ps        +49.4 ps
Top hold, func FF (worst)              +10.5 ps        +10.9 ps        +10.5 ps        +10.9 ps
Top hold, shift SS                     +30.4 ps        +25.0 ps        -               +26.5 ps
Flat timing, func SS setup / FF hold   +32.7 / +9.2    +47.8 / +9.2    +32.3 / +9.2    +46.1 / +9.2
Flat timing, shift SS hold             +25.3 ps        +25.3 ps        -               +24.2 ps
Clock window, SS                       -12.5 / +3.9    -11.0 / +1.8    -12.5 / +3.9    -10.9 / +1.9
Clock window, FF                       -22.7 / -8.5    -21.4 / -10.5   -22.8 / -8.5    -21.3 / -10.5
Skew, SS / FF                          48.4 / 60.7     50.3 / 59.1     48.0 / 60.8     50.3 / 58.9
Insertion, core_clk registers, SS      463.3 - 503.1   459.6 - 501.3   -               459.6 - 501.3
Top cell area                          4,869.8 um2     4,772.6 um2     4,869.8 um2     4,772.6 um2
Top SLVT share                         8.9%            8.5%            8.9%            8.5%
Top wire length                        689,047 um      688,140 um      689,680 um      688,790 um
Summed IR drop, VDD / VSS              2.13 / 2.09%    2.13 / 2.09%    2.13 / 2.09%    2.13 / 2.09%
Power at TT                            330.11 mW       330.04 mW       330.11 mW       330.04 mW
Spares used, nets rerouted             -               -               12, 26          13, 28
=====================================  ==============  ==============  ==============  ==============

The rebuilt base is as good or better on nearly every count, and its top
cell area is 97.2 um2 smaller; only the shift-mode hold at SS is lower
(+25.0 against +30.4 ps). The base slice is unchanged from run 067 (cell area
5,159.7 um2, setup +134.2 ps, hold +9.2 ps at FF, spare reach worst
18.46 um at ``hold5221``), and the top's worst spare reach is 37.81 um at
``rebuffer2262`` from group g27, both within their limits. Revision 3's
masks, compared in the working build on layouts byte-equal to this run's,
changed M2 to M5 and V1 to V4 (revision 3 ECO document, section 4).

4. Own checks
=============

The own checks of the six fabric layouts passed. The first four repeat run
065's figures. The two new ones are listed in the table below.

================================  ==============  ==============
Own check                         Base            Revision 3
================================  ==============  ==============
Skew, SS / FF (ps)                50.3 / 59.1     50.3 / 58.9
Flat setup SS / hold FF (ps)      +47.8 / +9.2    +46.1 / +9.2
Clock window, limits (ps)         -30 / +10       -30 / +10
SLVT share, slice / top           0.8% / 8.5%     0.8% / 8.5%
Summed IR drop, VDD / VSS         2.13% / 2.09%   2.13% / 2.09%
Scan shift                        136 chains      136 chains
Spare check, slice / top          PASS / PASS     PASS / PASS
================================  ==============  ==============

The new case ``make test-own-clock-spare`` ran in the working build on run
067's base, before the rebuild, and failed as it must (five sinks without one clock, the
first ``u_axi_regs.ar_addr[0]``).

5. Not checked here
===================

The hand-off's stand-alone SDC files are read back, not compared with
sign-off's timing. Capture at the functional clock is not timed. The mask
comparison of revision 3 is not part of ``make release`` and ran in the
working build.
