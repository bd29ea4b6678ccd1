===============================
064 1 GHz grade, first sign-off
===============================

Run 064 laid out both levels of the 1 GHz grade with the correlated flow of
run 063 (``make slice-1ghz-gds slice-1ghz-abstract``, then ``make
fabric-1ghz-gds fabric-1ghz-views``) and signed them off with ``--record``:
the slice first (``build/signoff_slice_1ghz_full``), then the top, whose
``levels`` check reads the slice's report (``build/signoff_fabric_1ghz_full``).
The own checks then ran on the grade's layout (``make own-checks-1ghz``).

1. Failures and fixes
=====================

The first sign-off of the slice (on the layout of run 062) failed three
checks:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
           fail pins: 396 changes: core_rst_n (was M5 80.208 0.0 80.232 0.084, is M5 81.84 0.0 ...
   FAIL  power        2 of 3 items passed
           fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 1.112 ns, and
           the mode func signs it off at 1 ns; pass the bench that period in power.workload
   SIGNOFF FAIL lcf_slice_1ghz (not signed off): 27 passed; failed: frozen, power, ir, record

A trial sign-off of the top on the same grounds failed ``frozen`` with 3,376
changed pins. The pin placer orders the pins of each edge region by the
netlist, which synthesis at 1 GHz changed, so neither level kept its
released pins. Both levels now copy every signal pin's layer and shapes
from the released floorplan's DEF (the slice's and the compact
derivative's), in place of the pin placement, and the released floorplans
came out byte-equal with the changed scripts. The workload now runs at the
grade's period (``power.workload`` with ``+period_ns=1.0`` at both levels);
the IR check had failed on the power that the wrong period gave. The record
failed because no row existed yet, and this run wrote the rows.

With the released pins the top's ECO stages first read 265 ps of hold
misses at FF on the engine inputs. Reading the functional constraints again
after the derates, with the shift mode already loaded, had put the port
budgets' reference on a cfg_clk register, whose latency to core_clk the
timer does not trace. The grade's stages now read the functional mode again
before the shift mode is loaded (tool notes, section 2), and the misses
went away.

The top's planted fault first read a constraint file that only its build
wrote, so its command failed without the fault too. It is now a patch of
the grade's constraints, and ``--only faults`` passed it (``build/signoff/
g_fabric_faults``): the own clock check found every slice 40 to 60 ps
behind the top's mean, outside the -30 ps bound.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lcf_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL lcf_fabric_1ghz (not signed off): 30 passed; failed: faults; not applicable:
           antenna, rebuilt, record
   PASS  faults       1 of 1 items passed            (--only faults, after the fix above)
   own checks: PASS                                   (make own-checks-1ghz)

Both levels passed ``frozen`` (ports, pins, pin order and outline) against
their released bases, and the slice's planted fault (the released clock)
failed the constraint check as it must. Release 1.3's run (run 065) judges
both levels again in one make.

3. Against release 1.2
======================

Sign-off's worst setup and hold slack by mode and corner are listed in the
table below (ps), for release 1.2 (the released slice and the compact top)
and the grade.

======================  ==============  ==============  ==============  ==============
Mode and corner         Slice, 1.2      Slice, grade    Top, 1.2        Top, grade
======================  ==============  ==============  ==============  ==============
func SS setup / hold    +42.7 / +25.0   +129.8 / +24.2  +14.2 / +30.5   +53.0 / +27.5
func FF setup / hold    +303.3 / +7.2   +298.6 / +8.2   +301.6 / +6.7   +222.6 / +3.5
shift SS setup / hold   +7401 / +25.0   +7547 / +24.2   +7255 / +30.5   +7346 / +1.6
shift FF setup / hold   +7637 / +7.2    +7733 / +8.2    +7559 / +5.5    +7579 / +3.0
======================  ==============  ==============  ==============  ==============

The grade's figures against the release that it derives from are listed in
the table below: the slice against release 1.0's slice (run 061) and the top
against the compact derivative (runs 060 and 061). Timing is sign-off's
unless an own check is named.

=======================================  =========================  =========================
Figure                                   Release 1.2                1 GHz grade
=======================================  =========================  =========================
Period, core_clk / cfg_clk               1111 / 2222 ps             1000 / 2000 ps
Slice setup, SS                          +42.7 ps                   +129.8 ps
Slice hold, FF                           +7.2 ps                    +8.2 ps
Slice engine inputs, setup SS            +42.7 ps                   +129.8 ps (``eng_req_valid[1]``)
Top setup, SS                            +14.2 ps                   +53.0 ps (``cop_rsp_data[6]``)
Top hold, worst mode and corner          +5.5 ps (shift, FF)        +1.6 ps (shift, SS,
                                                                    ``axi_awaddr[6]``)
Top hold, FF, func / shift               +6.7 / +5.5 ps             +3.5 / +3.0 ps (``scan_in[12]``)
Engine inputs at the top, setup / hold   +14.2 / +74.7 ps           +102.9 / +9.4 ps (class
                                                                    report, sign-off's parasitics)
Flat timing, func SS / func FF hold      +18.3 / +7.2 ps            +50.3 / +5.8 ps
Flat timing, shift SS hold               not listed                 +1.5 ps
Clock window, SS (top against slices)    -15.0 to +6.0 ps           -11.4 to +1.6 ps
Clock window, FF                         -22.9 to -4.7 ps           -20.2 to -7.7 ps
Skew across the hierarchy, SS / FF       48.1 / 64.3 ps             40.1 / 56.7 ps
Insertion, core_clk registers, SS        442.2 to 490.3 ps          449.6 to 489.7 ps
Insertion, cfg_clk registers, SS         470.6 to 483.2 ps          475.0 to 483.7 ps
SLVT share, slice / top                  0.5% / 9.1%                1.7% / 9.1%
Slice cell area, utilization             5,171.8 um2, 57.1%         5,114.8 um2, 56.6%
Top cell area, utilization               4,641.0 um2, 72.8%         4,814.5 um2, 72.9%
Placed cells, slice / top                30,314 / 34,511            30,007 / 35,521
Wire length, slice / top                 208,281 / 700,883 um       206,631 / 701,559 um
IR drop, slice (VDD / VSS)               0.59 / 0.64%               0.63 / 0.68%
IR drop, top (VDD / VSS)                 1.40 / 1.31%               1.50 / 1.41%
IR drop, summed (VDD / VSS)              1.99 / 1.95%               2.13 / 2.09%
Power at TT, slice / fabric              38.00 / 308.51 mW          40.61 / 330.06 mW
=======================================  =========================  =========================

The goals held: slice cell area 5,114.8 um2 (goal 5,172), top cell area
4,814.5 um2 (goal 4,873), fabric power 330.06 mW at TT (goal 345), die area
143,477 um2 (limit 143,500). Power rose by 7.0% against the plan's 7.6%, and
the summed drop by 0.14 points against the plan's 2.2% estimate. The
extremes of the FF skew are an event counter register (284.0 ps) and a
slice 7 ingress register (340.7 ps).

The top's hold margins are thinner than the derivative's. The worst,
+1.6 ps, is an AXI4-Lite input in shift mode at SS, where the flow's ECO
stage read +6.6 ps; the next are the slices' scan inputs at FF (+3.0 ps),
where the FF hold stage read +6.5 ps. The correlated flow still reads
these inputs 3 to 5 ps better than sign-off, and both still pass, so no
per-port margin was added (specification section 14.5).

4. Not checked here
===================

The full sign-off of the top ran before its fault was mended, so its
``faults`` check passed in a run of its own; run 065 runs every check of
both levels together. Capture at the functional clock is not timed, as in
the releases.
