==================================================
067 Base with spare cells, sign-off at both levels
==================================================

Run 067 signed off the grade's base with spare cells at both levels, laid
out as run 066 left the scripts (``make slice-spare-gds slice-spare-abstract``,
then ``make fabric-spare-gds fabric-spare-views``), with ``--record``: the
slice first (``build/signoff_slice_1ghz_spare_full``), then the top, whose
``levels`` check reads the slice's report (``build/signoff_fabric_1ghz_spare_full``).
The own checks then ran on the base (``make own-checks-spare``).

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lcf_slice_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, record
   own checks: PASS
   spare cells: lcf_slice PASS       (worst hold5221, 18.46 um from g23, reach 20 um)
   spare cells: lcf_fabric PASS      (worst rebuffer2262, 37.81 um from g27, reach 40 um)

The slice's first full run in this record passed 29 checks, its fault
passing in a run of its own; a later run passed all 31 together. The goals
held: slice cell area 5,159.7 um2 (goal 5,172), top cell area 4,869.8 um2
(goal 4,873), fabric power 330.11 mW at TT (goal 345), die area
143,477 um2, and the top's hold +10.5 ps (goal at least +6 ps). Both
planted faults were caught: the base with the spare groups of the slice's
lower left 60 um square, or of the top's west block, taken out failed the
own spare check with 3,751 and 289 cells out of reach.

The own IR sum first read 2.14 / 2.19%, while the slice's sign-off was
being run again into the folder that it reads; read again after that run,
it gives 2.13 / 2.09%. The own clock check first failed on the base: it counted the slices' 232
spare flops, named ``u_slice_N/spare_gNN_flop`` in the flat view, as sinks
with no clock, since its rule matched the prefix on the full name. The rule
now matches the leaf name, and the check passed.

Two sign-off runs of fabric size side by side, with the own checks and a
mask comparison beside them, took the machine to 44.2 GB and the kernel
stopped one of them (run 068); two alone peaked at 41.9 GB. ``make signoff``
therefore runs the tops two at a time.

2. Against release 1.3
======================

Sign-off's worst setup and hold slack by mode and corner are listed in the
table below (ps), for the grade of release 1.3 (run 064) and the base.

======================  ==============  ==============  ==============  ==============
Mode and corner         Slice, grade    Slice, base     Top, grade      Top, base
======================  ==============  ==============  ==============  ==============
func SS setup / hold    +129.8 / +24.2  +134.2 / +20.0  +53.0 / +27.5   +34.9 / +32.2
func FF setup / hold    +298.6 / +8.2   +328.6 / +9.2   +222.6 / +3.5   +208.6 / +10.5
shift SS setup / hold   +7547 / +24.2   +7549 / +20.0   +7346 / +1.6    +7327 / +30.4
shift FF setup / hold   +7733 / +8.2    +7741 / +9.2    +7579 / +3.0    +7594 / +10.5
======================  ==============  ==============  ==============  ==============

The base's other figures against the grade's are listed in the table
below. Timing is sign-off's unless an own check is named.

=======================================  =========================  =========================
Figure                                   1 GHz grade (run 064)      Base (run 067)
=======================================  =========================  =========================
Top hold, worst mode and corner          +1.6 ps (shift, SS)        +10.5 ps (FF, func and
                                                                    shift, ``cop_rsp_data``)
Flat timing, func SS setup / FF hold     +50.3 / +5.8 ps            +32.7 / +9.2 ps
Flat timing, shift SS hold               +1.5 ps                    +25.3 ps
Clock window, SS (top against slices)    -11.4 to +1.6 ps           -12.5 to +3.9 ps
Clock window, FF                         -20.2 to -7.7 ps           -22.7 to -8.5 ps
Skew across the hierarchy, SS / FF       40.1 / 56.7 ps             48.4 / 60.7 ps
Insertion, core_clk registers, SS        449.6 to 489.7 ps          463.3 to 503.1 ps
Insertion, cfg_clk registers, SS         475.0 to 483.7 ps          489.7 to 511.7 ps
SLVT share, slice / top                  1.7% / 9.1%                0.8% / 8.9%
Slice cell area, utilization             5,114.8 um2, 56.6%         5,159.7 um2, 57.1%
Top cell area, utilization               4,814.5 um2, 72.9%         4,869.8 um2, 73.7%
Spare groups, cells, area: slice         none                       29, 290, 28.75 um2
Spare groups, cells, area: top           none                       56, 560, 55.52 um2
Wire length, slice / top                 206,631 / 701,559 um       205,896 / 689,047 um
IR drop, slice (VDD / VSS)               0.63 / 0.68%               0.63 / 0.68%
IR drop, top (VDD / VSS)                 1.50 / 1.41%               1.50 / 1.41%
IR drop, summed (VDD / VSS)              2.13 / 2.09%               2.13 / 2.09%
Power at TT, slice / fabric              40.61 / 330.06 mW          40.62 / 330.11 mW
=======================================  =========================  =========================

The hold reserve did its work: the AXI4-Lite input that read +1.6 ps in
shift at SS reads +30.4 ps at worst, and the scan inputs left the worst
paths. The worst hold at FF is now a coprocessor input, at +10.5 ps after
the FF stage's extra 1.5 ps (run 066). Setup at the top fell from +53.0 to
+34.9 ps, on a coprocessor input again; the extra hold cells and the
spares in the band lengthened some of its paths. Utilization is counted
as in run 064, on the same placeable area.

3. Not checked here
===================

The figures rest on the SRAMs' typical-only views and are estimates where
they touch them. Capture at the functional clock is not timed, as in the
releases. The base was not built from a fresh clone in this record; the
release run that would do so (release 1.4) was not made.
