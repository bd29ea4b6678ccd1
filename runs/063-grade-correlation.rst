=================================================
063 1 GHz grade, flow parasitics against sign-off
=================================================

Before closure at 1 GHz, the flow's extraction was compared with
sign-off's (specification section 14.5), with ``make correlation``: first
on the compact derivative's routed top (run 060, sign-off's SS parasitics
of run 061's layout), then on the grade's first routed top, built with the
release's flow settings and signed off for slack and clocks only
(``--only slack,clocks``, folder ``build/signoff/g_fabric_before``). The
comparison extracts the routed database as the flow's ECO stages do, and
times it in one session a corner, with sign-off's parasitics and with the
flow's.

1. Nets
=======

On the compact top the two extractions agree on the clock trunk's totals,
and differ on signal capacitance, as listed in the table below (percent,
flow against sign-off).

======================  ====  ======  =====  ======  =====
Nets                    Nets  C mean  C max  R mean  R max
======================  ====  ======  =====  ======  =====
Clock trunk and H-tree  12    +1.3    -6.4   -0.7    -2.2
Clock taps              14    +4.4    +20.7  -1.3    -2.2
Clock delay chains      105   +29.1   +73.6  -1.8    -2.9
Signal, mostly M2       500   +15.3   +45.8  -1.0    -2.5
Signal, mostly M4       500   +8.3    +29.5  -1.0    -2.4
Signal, mostly M6       500   +2.1    -17.9  -1.1    -2.8
Signal, mostly M7       317   +3.6    -17.2  -1.2    -2.7
======================  ====  ======  =====  ======  =====

The trunk's difference is in the shape of its network, not its totals.
Sign-off's extraction merges each 130 um trunk wire into one resistor of
about 1,700 ohm (5 to 8 resistors a net, against 35 to 48 in the flow's)
and puts most of the coupling on its far node. The largest Elmore delay
from driver to load is 2.5 to 6.9 ps longer at sign-off on the trunk and
the first H-tree level. A second extraction with the kit's cut resistances
set on the technology's cut layers, as sign-off sets them, changed no net
(0 of 40,026), so via resistance is not the cause.

2. Trunk stages
===============

Each trunk and H-tree stage reads slower at sign-off, as listed in the
table below (ps, flow less sign-off, on the path from the clock pin to
``u_slice_0/core_clk``).

======  =========  =========  ===========  ===========  =========  ========
Corner  trunk 0-1  trunk 1-2  2 to h0      h0 to h1     h1 to h2   to slice
======  =========  =========  ===========  ===========  =========  ========
SS      -2.1       -2.3       -3.0         -4.6         -1.8       -0.4
FF      -1.8       -1.9       -2.6         -4.2         -1.4       -0.3
======  =========  =========  ===========  ===========  =========  ========

The slice clock pins arrive 14.2 ps (SS) and 12.3 ps (FF) earlier in the
flow than at sign-off on the compact top, and 17.4 and 16.6 ps earlier on
the grade's top, while the divider tap, one trunk stage from the pin, is
only 2.1 to 2.4 ps early. The flow therefore placed the top's register
mean later against the slices than sign-off finds it.

3. Setting
==========

Two kinds of correction were fitted by least squares to sign-off's
arrivals at the eight slice pins and the divider tap: a cell derate on the
trunk and H-tree buffers, and a net derate on the nets that they and the
clock pin drive. A derate set on an object replaces the constraints' 5%
rather than scaling it. The cell derate matched the sinks within 0.9 ps
but left the top's own register taps 4.5 to 6 ps early. The net derate
matched the sinks within 1.4 ps on the compact top and 2.1 ps on the
grade's, and the taps within 3 ps. No single factor fits both slices that
hang on one H-tree net, because sign-off's lumped wire adds about the same
delay at each load.

The grade's flow takes the net derate, averaged over SS and FF from the
compact top's fit and fixed in ``flow/lcf_fabric_1ghz/settings.tcl``:
trunk nets 1.20 late and 1.10 early, H-tree nets 1.24 late and 1.14
early. The ECO and FF hold stages set it after extraction and read each
mode's constraints again, so that the port budgets count from the register
that sign-off would pick. The slice's own tree needed no setting: its
register latencies agreed within 0.4 ps and its hold within 0.03 ps.

4. Results
==========

The slacks in one session a corner are listed in the table below, on the
grade's first routed top (ps). ``Grade setting`` is the fixed derate with
the constraints read again, as the flow sets it.

==========================  ========  =======  ================  ===========  ===========
Parasitics                  SS setup  FF hold  Coprocessor hold  AXI4 hold    Engine hold
==========================  ========  =======  ================  ===========  ===========
Sign-off's                  33.4      9.1      11.3              23.7         9.1
Flow's                      29.4      10.3     19.6              25.2         14.2
Flow's, grade setting       33.8      8.8      13.7              25.0         8.8
==========================  ========  =======  ================  ===========  ===========

With the setting every figure lies within 2.4 ps of sign-off's, against
8.3 ps without it, and the largest slice pin difference falls from 17.4 to
3.2 ps. The coprocessor inputs still read 2.4 ps better in the flow than at
sign-off, which the flow's hold margin of 5 ps covers, so the grade sets
no hold margin of its own on them (``port_hold_extra_ps`` 0, against 20
in the compact derivative, which keeps its own).

5. Before and after, on the flow's stages
=========================================

The grade's first top was built again from the same placement and tree
with the setting, and without the coprocessor and AXI4-Lite hold margin.
The flow's stages read as listed in the table below (ps), against sign-off
on the first build.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
ECO stage, setup SS / hold FF      40.2 / 10.4     35.4 / 10.4
FF hold stage, hold FF             10.4            9.6
Cells added by the FF hold stage   4 (20 ps port   0
                                   margin)
Sign-off, setup SS / hold FF       33.9 / 8.8      not run
=================================  ==============  ==============

The ECO stage's setup came within 1.5 ps of sign-off's with the setting,
from 6.3 ps without it. The first build's sign-off run passed slack (36
of 36) and clocks (13 of 13). The after build was not signed off, because
its pins then moved to the released ones (run 064), which changed the
layout. Run 064 compares the final layout's flow figures with sign-off.

6. Not checked here
===================

The setting was fitted on the compact top and checked on the grade's first
top, not refitted on the final one. The comparison covers the clock trunk
and a sample of signal nets by layer; the flow's higher signal capacitance
(15% on M2) was left as it is, since it errs on the slow side for setup.
